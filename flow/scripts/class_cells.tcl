# ============================================================================
# class_cells.tcl
# Worst setup path through every cell of a final block
# ============================================================================

set final_db  $::env(FLOW_FINAL)
set spef_file $::env(FLOW_SPEF)
set sdc_func  $::env(FLOW_SDC)
set out_file  $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "class_cells: FAILED $message"
  exit 1
}

foreach path [list $final_db $spef_file $sdc_func] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# ============================================================================
# Design
# ============================================================================

# Functional mode at SS on the block's own extraction
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files_ss {
  read_liberty $lib
}
read_db $final_db
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_func

# ============================================================================
# Paths
# ============================================================================

# The worst path of every endpoint in every group, with no slack bound. A
# group that fills its count would drop endpoints, so the count is checked.
set group_limit 100000000
set ends [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count $group_limit -sort_by_slack]
if {[llength $ends] == 0} {
  fail "no timed path in $final_db"
}
if {[llength $ends] >= $group_limit} {
  fail "[llength $ends] paths reach the group limit of $group_limit"
}

# The first path to meet a cell is its worst, since the paths come in
# ascending slack. The points leave out the clock network, so the launching
# register is met at its output.
array set slack {}
array set start {}
array set end {}
array set enumerated {}
set previous -1e30
foreach path_end $ends {
  set path_slack [get_property $path_end slack]
  if {$path_slack < $previous} {
    fail "paths are not in ascending slack at $path_slack ps after $previous ps"
  }
  set previous $path_slack
  set start_name [get_full_name [get_property $path_end startpoint]]
  set end_name   [get_full_name [get_property $path_end endpoint]]
  set enumerated($end_name) 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![info exists slack($inst)]} {
      set slack($inst) [format %.3f $path_slack]
      set start($inst) $start_name
      set end($inst)   $end_name
    }
  }
}

# ---------------------------------------------------------------- cells on no worst path
# A cell that lies on no endpoint's worst path takes the worst path through
# its outputs, so that every timed cell gets a class.
set through 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[info exists slack($name)] || [[$inst getMaster] isFiller]} {
    continue
  }
  set outputs [get_pins -quiet -of_objects [sta::find_instance [string map {\\ ""} $name]] -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  set found [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
  if {![llength $found]} {
    continue
  }
  set path_end [lindex $found 0]
  set slack($name) [format %.3f [get_property $path_end slack]]
  set start($name) [get_full_name [get_property $path_end startpoint]]
  set end($name)   [get_full_name [get_property $path_end endpoint]]
  incr through
}

# ---------------------------------------------------------------- endpoints left out
# An endpoint that no path reached must have no constrained path to it. The
# usual ones are unloaded macro outputs and the unloaded carry of a full
# adder, whose paths go on through the cell's sum.
set timer_ends 0
set unconstrained 0
foreach pin [sta::endpoints] {
  incr timer_ends
  set name [get_full_name $pin]
  if {[info exists enumerated($name)]} {
    continue
  }
  if {[llength [find_timing_paths -path_delay max -to $pin]]} {
    fail "endpoint $name has a constrained path but was not enumerated"
  }
  incr unconstrained
}

# ============================================================================
# Table
# ============================================================================

# Every instance of the block is written, so that the areas add up to the
# layout's. Names lose the DEF escapes.
set out [open $out_file w]
puts $out [join {instance master slack_ps startpoint endpoint} \t]
set written 0
set on_paths 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set row [list [string map {\\ ""} $name] [[$inst getMaster] getName]]
  if {[info exists slack($name)]} {
    lappend row $slack($name) $start($name) $end($name)
    incr on_paths
  } else {
    lappend row "" "" ""
  }
  puts $out [join $row \t]
  incr written
}
set summary "$written instances, $on_paths on paths ($through by the worst path through them),\
  [array size enumerated] endpoints enumerated from [llength $ends] paths, $unconstrained of $timer_ends\
  timer endpoints unconstrained"
puts $out "# end $summary"
close $out
puts "class_cells: $summary"
