# ============================================================================
# placed_paths.tcl
# Worst setup endpoints of a placed block
# ============================================================================

set place_db  $::env(FLOW_DB)
set sdc_func  $::env(FLOW_SDC)
set out_file  $::env(FLOW_OUT)
set slack_max [expr {[info exists ::env(FLOW_SLACK_MAX)] ? $::env(FLOW_SLACK_MAX) : 124}]
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "placed_paths: FAILED $message"
  exit 1
}

foreach path [list $place_db $sdc_func] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# ============================================================================
# Design
# ============================================================================

# Timed as placement times it: SS, ideal clocks, placement wires
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files_ss {
  read_liberty $lib
}
read_db $place_db
read_sdc $sdc_func

source $rc_file
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}
estimate_parasitics -placement

# ============================================================================
# Endpoints
# ============================================================================

# The worst path of every endpoint under the bound, with its start
set out [open $out_file w]
puts $out [join {endpoint startpoint slack_ps} \t]
set written 0
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max]
foreach end $ends {
  set start [get_property $end startpoint]
  puts $out [join [list [get_full_name [get_property $end endpoint]] [get_full_name $start] \
    [format %.3f [get_property $end slack]]] \t]
  incr written
}
puts $out "# end $written endpoints under $slack_max ps"
close $out
puts "placed_paths: $written endpoints under $slack_max ps"
