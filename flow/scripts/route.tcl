# ============================================================================
# route.tcl
# Global route, repair, antennas and detailed route
# ============================================================================

set cts_db     $::env(FLOW_CTS)
set sdc_func   $::env(FLOW_SDC)
set sdc_shift  $::env(FLOW_SDC_SHIFT)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)
source $::env(FLOW_MARGINS)

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- route settings
set layer_adjustment 0.25
set route_iterations 64

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files_ss [lrange $lib_files_ff 0 end-[llength $macro_libs]]] {
  read_liberty $lib
}
read_db $cts_db

set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
define_scene func_slow  -mode func  -liberty $lib_files_ss
define_scene func_fast  -mode func  -liberty $lib_files_ff
define_scene shift_slow -mode shift -liberty $lib_files_ss
define_scene shift_fast -mode shift -liberty $lib_files_ff
set_mode func

source $rc_file
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}

# Options of hold repair that the layout tool adds
set hold_repair_options {}
if {[info exists ::env(FLOW_HOLD_HOOK)]} {
  source $::env(FLOW_HOLD_HOOK)
}

# Options of setup repair after the clock tree that the layout tool adds
set late_setup_repair_options {}
if {[info exists ::env(FLOW_SETUP_HOOK)]} {
  source $::env(FLOW_SETUP_HOOK)
}
set_dont_use $dont_use_cells

proc report_scenes {stage} {
  foreach name {func_slow func_fast shift_slow shift_fast} {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "%s: %-10s setup %8.2f tns %10.2f  hold %8.2f tns %10.2f ps" \
      $stage $name $setup $setup_tns $hold $hold_tns]
  }
}

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# Global route stops with an error where nets find no free track, and so
# does this stage, since detailed routing on an overflowing route takes hours
# and ends dirty. Edges over the adjusted capacity alone still have free
# tracks, and their count is only printed.
# Entries of a congestion or router report
proc count_markers {report} {
  set count 0
  if {[file exists $report]} {
    set in [open $report r]
    while {[gets $in line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $in
  }
  return $count
}

set report $out_dir/congestion.rpt
if {[catch {global_route -congestion_report_file $report -guide_file $out_dir/route.guide} message]} {
  puts "route: global route overflows ($message), see $report"
  exit 1
}
puts "route: [count_markers $report] gcell edges over the adjusted capacity"

estimate_parasitics -global_routing

# Port budgets from the reference register that the routed clock gives
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
set_mode func
report_scenes global_route

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 {*}$late_setup_repair_options
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin [route_hold_margin] {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement
set report $out_dir/congestion_repair.rpt
if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
  puts "route: global route overflows after repair ($message), see $report"
  exit 1
}
puts "route: [count_markers $report] gcell edges over the adjusted capacity after repair"

estimate_parasitics -global_routing
report_scenes repaired
report_design_area

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF states no antenna rules, so this count is
# normally zero. It still runs, so that a kit with rules is not passed by.
set antennas [check_antennas -report_file $out_dir/antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin 10
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -output_drc $out_dir/route_drc.rpt \
  -verbose 1

puts "route: [count_markers $out_dir/route_drc.rpt] router violations"
puts "route: [check_antennas -report_file $out_dir/antenna_route.rpt] antenna violations after detailed route"

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $out_dir/iqe.odb
write_def $out_dir/iqe.def
