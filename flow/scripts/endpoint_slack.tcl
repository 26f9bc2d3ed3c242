# ============================================================================
# endpoint_slack.tcl
# Setup slack of every endpoint, estimated or extracted
# ============================================================================

set cts_db    $::env(FLOW_CTS)
set spef_file [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
set sdc_func  $::env(FLOW_SDC)
set rc_table  $::env(FLOW_RC)
set out_file  $::env(FLOW_OUT)
set delay     [expr {[info exists ::env(FLOW_DELAY)] ? $::env(FLOW_DELAY) : "max"}]
set corner    [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "endpoint_slack: FAILED $message"
  exit 1
}

foreach path [list $cts_db $sdc_func $rc_table] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {$delay ni {max min} || $corner ni {ss ff}} {
  fail "unknown path delay $delay or corner $corner"
}

# ============================================================================
# Design
# ============================================================================

# One mode at one corner, as sign-off times it: setup at the slow corner
# and, for hold, the fast one
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_files_$corner] {
  read_liberty $lib
}
read_db $cts_db

set ::clock_tree_built 1
read_sdc $sdc_func

# Placement estimates with the clock wires on M5, as the clock tree stage
# prices them. A routed block given with its SPEF is timed from that
# instead, which stands in for sign-off's timing while no sign-off run of
# the current layout exists.
if {$spef_file eq ""} {
  source $rc_table
  set_wire_rc -clock -layer M5
  if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
    source $::env(FLOW_ESTIMATE_HOOK)
  }
  estimate_parasitics -placement
} else {
  if {![file isfile $spef_file]} {
    fail "missing parasitics $spef_file"
  }
  read_spef $spef_file
}

# ============================================================================
# Endpoints
# ============================================================================

# One path for each endpoint of each group, so the worst of an endpoint is
# the least of its rows. Slack is kept in ps.
set out [open $out_file w]
puts $out [join {endpoint role slack_ps} \t]
set written 0
foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 10000000] {
  puts $out [join [list [sta::get_full_name [$end pin]] [$end check_role] \
    [format %.3f [expr {[$end slack] * 1e12}]]] \t]
  incr written
}
puts $out "# end $written endpoints"
close $out

if {$written == 0} {
  fail "no timed endpoint in $cts_db"
}
puts "endpoint_slack: $written endpoint paths from $cts_db"
