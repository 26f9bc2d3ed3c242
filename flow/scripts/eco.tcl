# ============================================================================
# eco.tcl
# Timing repair of the routed block on extraction
# ============================================================================

set routed_db  $::env(FLOW_ROUTED)
set sdc_func   $::env(FLOW_SDC)
set sdc_shift  $::env(FLOW_SDC_SHIFT)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)
source $::env(FLOW_MARGINS)

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- eco settings
# A violation is a negative setup slack, or a hold slack under the stage's
# margin, on the block's own extraction. The hold margin is what the block
# leaves for the top, so a routed block whose hold merely meets is padded
# too. The routing settings are those of the routing stage.
set setup_margin     0
set hold_margin      [eco_hold_margin]
set layer_adjustment 0.25
set route_iterations 64
set rules_file       $platform_dir/rcx_patterns.rules
set scenes           {func_slow func_fast shift_slow shift_fast}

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
read_db $routed_db
set block [ord::get_db_block]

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

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# ---------------------------------------------------------------- timing on extraction
# The timer sees the extraction only through a SPEF file (see finish.tcl).
# The SDC follows, since the port budgets take their reference register
# from the clock arrival at the time they are read.
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::rules_file
  write_spef $::out_dir/$name.spef
  read_spef  $::out_dir/$name.spef
  read_sdc -mode func  $::sdc_func
  read_sdc -mode shift $::sdc_shift
  set_mode func
}

# Worst slack and TNS of each scene, in ps, and the counts of violations
proc timing_summary {} {
  set summary [dict create]
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    dict set summary $name [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  dict set summary counts [list \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  return $summary
}

proc report_summary {stage summary} {
  foreach name $::scenes {
    lassign [dict get $summary $name] setup setup_tns hold hold_tns
    puts [format "%s: %-10s setup %8.2f tns %10.2f  hold %8.2f tns %10.2f ps" \
      $stage $name $setup $setup_tns $hold $hold_tns]
  }
  lassign [dict get $summary counts] setup_ends hold_ends slews caps fanouts
  puts [format "%s: violations setup %d, hold %d endpoints, slew %d, capacitance %d, fanout %d" \
    $stage $setup_ends $hold_ends $slews $caps $fanouts]
}

# Worst setup and hold path of each scene
proc report_paths {stage} {
  set file $::out_dir/paths_$stage.rpt
  close [open $file w]
  foreach name $::scenes {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $name -fields {slew capacitance fanout} >> $file
    }
  }
}

proc violations {summary} {
  set found 0
  foreach name $::scenes {
    lassign [dict get $summary $name] setup setup_tns hold hold_tns
    if {$setup < 0 || $hold < $::hold_margin} {
      set found 1
    }
  }
  foreach count [dict get $summary counts] {
    if {$count > 0} {
      set found 1
    }
  }
  return $found
}

# ============================================================================
# Timing before
# ============================================================================

time_extracted before
set before [timing_summary]
report_summary before $before
report_paths before

# The routed checkpoint is copied unchanged when nothing fails, so that the
# finishing stage reads exactly the routed database. file copy would keep
# the routed files' dates, older than this stage's stamp, and make would then
# run the stage again on every call.
proc copy_file {source target} {
  set in  [open $source rb]
  set out [open $target wb]
  fcopy $in $out
  close $in
  close $out
}

if {![violations $before]} {
  copy_file $routed_db $out_dir/iqe.odb
  copy_file [file rootname $routed_db].def $out_dir/iqe.def
  puts "eco: no violations on extraction, routed database kept unchanged"
  exit 0
}

# ============================================================================
# Repair
# ============================================================================

# Cells and nets as routed, to find what the repair touches
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$late_setup_repair_options
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]

# Cells that kept their master stay where they are. Only new and resized
# cells are legalized, and the locks are taken off again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ---------------------------------------------------------------- changes
set added {}
set resized {}
set moved {}
set touched_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
    dict set touched_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] old_master location orient
  if {$old_master ne $master} {
    lappend resized "$name $old_master $master"
    dict set touched_cells $name 1
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
    dict set touched_cells $name 1
  }
}
set removed {}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name [lindex $state 0]"
  }
}

# A net is routed again where its pins changed or a cell on it changed or
# moved. Its old wire goes, and the incremental routes take it from there.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
      [llength $moved] moved, [llength $rerouted] nets routed again"

# ============================================================================
# Incremental route
# ============================================================================

set report $out_dir/congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
  puts "eco: global route overflows after repair ($message), see $report"
  exit 1
}

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -output_drc $out_dir/route_drc.rpt \
  -verbose 1

set router_violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set in [open $out_dir/route_drc.rpt r]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr router_violations
    }
  }
  close $in
}
puts "eco: $router_violations router violations"
puts "eco: [check_antennas -report_file $out_dir/antenna.rpt] antenna violations"

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $out_dir/iqe.odb
write_def $out_dir/iqe.def

# ============================================================================
# Timing after
# ============================================================================

time_extracted after
set after [timing_summary]
report_summary after $after
report_paths after

# ---------------------------------------------------------------- change report
set out [open $out_dir/eco.rpt w]
puts $out "# Changes of the ECO stage on $routed_db"
foreach name $scenes {
  lassign [dict get $before $name] setup_0 setup_tns_0 hold_0 hold_tns_0
  lassign [dict get $after $name]  setup_1 setup_tns_1 hold_1 hold_tns_1
  puts $out [format "slack %-10s setup %8.2f -> %8.2f  hold %8.2f -> %8.2f ps" \
    $name $setup_0 $setup_1 $hold_0 $hold_1]
}
puts $out "violations before (setup hold slew capacitance fanout): [dict get $before counts]"
puts $out "violations after  (setup hold slew capacitance fanout): [dict get $after counts]"
foreach line $added {
  puts $out "added   $line"
}
foreach line $resized {
  puts $out "resized $line"
}
foreach line $removed {
  puts $out "removed $line"
}
foreach name $moved {
  puts $out "moved   $name"
}
foreach name $rerouted {
  puts $out "routed  $name"
}
close $out

if {[violations $after]} {
  puts "eco: WARNING violations remain after the repair"
} else {
  puts "eco: every violation repaired"
}
