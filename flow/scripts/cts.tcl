# ============================================================================
# cts.tcl
# Clock trees, post-tree repair and legalization
# ============================================================================

set placed_db  $::env(FLOW_PLACED)
set sdc_func   $::env(FLOW_SDC)
set sdc_shift  $::env(FLOW_SDC_SHIFT)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)
source $::env(FLOW_MARGINS)

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- tree settings
# Sign-off allows 60 ps of slew at the clock pins at the typical corner. The
# tree is held to that in the slow corner, which leaves room for routing.
set clock_wire_layer M5
set tree_max_slew    60

# The memories are clocked ahead of the registers that feed them. Their
# inputs need 50 ps of hold at every corner, while their input setup paths
# had 90 ps and more to spare at SS with the pins on the leaves.
set macro_clock_levels 4

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# The macro views are one typical file each and come once, with the SS list.
foreach lib [concat $lib_files_ss [lrange $lib_files_ff 0 end-[llength $macro_libs]]] {
  read_liberty $lib
}
read_db $placed_db
set block [ord::get_db_block]

# ---------------------------------------------------------------- modes and corners
# Shift mode times clk and ring_clk together, so hold between the two trees
# is repaired from its own constraints. Functional mode alone would leave it.
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
define_scene func_slow  -mode func  -liberty $lib_files_ss
define_scene func_fast  -mode func  -liberty $lib_files_ff
define_scene shift_slow -mode shift -liberty $lib_files_ss
define_scene shift_fast -mode shift -liberty $lib_files_ff
set_mode func

source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}

# Options of hold repair that the layout tool adds
set hold_repair_options {}
if {[info exists ::env(FLOW_HOLD_HOOK)]} {
  source $::env(FLOW_HOLD_HOOK)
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
# Port buffers
# ============================================================================

# Every input that switches meets one buffer at its pin, unless it drives a
# lone buffer already. Clocks get their tree below, and scan_en keeps the
# tree that scan stitching built.
regexp {_75t_(\w+)$} $tap_cell -> first_vt
set port_buffer_cell BUFx2_ASAP7_75t_$first_vt
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk ring_clk scan_en}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_load [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^BUF} [$first_load getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}

# Timing repair removes buffers where that gains slack, and took the one on
# xlt_fill_valid away after the clock tree (port_buffers at sign-off). The
# port buffers, and the lone buffers that already stood at a port, are
# therefore fixed; repair may still buffer the nets behind them.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "cts: $port_buffers input ports given a buffer"

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would give the fakeram clock pins a tree of their own,
# clocked well ahead of the registers that feed them, and fakeram needs 50 ps
# of hold at every corner. The pins come off before the tree and are driven
# from the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend macro_clock_pins $pin [$net getName]
  $pin disconnect
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the tree"

# ============================================================================
# Clock trees
# ============================================================================

estimate_parasitics -placement
set_max_transition $tree_max_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list [concat $cts_buffers $cts_inverters]

# ---------------------------------------------------------------- macro pins on the register leaves
proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Nets below a root, through tree buffers and inverters, that clock registers
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_registers 1
      } elseif {[is_tree_cell $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a pin to the nearest register that a leaf clocks
proc leaf_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [centre_of_box [$iterm getBBox]] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A fakeram clock pin loads 25 fF, as much as a whole leaf of registers, so
# it is not hung on a leaf directly. Each macro gets a copy of the leaf
# driver nearest its pin, placed at the pin and fed from macro_clock_levels
# levels above that leaf, never above the macro's own clock root.
set macro_index 0
foreach {pin root_name} $macro_clock_pins {
  set root [$block findNet $root_name]
  lassign [centre_of_box [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    set distance [leaf_distance $leaf $pin_x $pin_y]
    if {$distance >= 0 && ($best eq "" || $distance < $best_distance)} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf below $root_name for [[$pin getInst] getName]"
  }

  set leaf_driver [[driver_of $best] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set master [$leaf_driver getMaster]
  set levels 1
  while {$levels < $macro_clock_levels && [$parent getName] ne $root_name} {
    set driver [driver_of $parent]
    if {$driver eq "" || ![is_tree_cell [[$driver getInst] getMaster]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    incr levels
  }
  set copy [odb::dbInst_create $block $master "clkbuf_macro_$macro_index"]
  set copy_net [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  $pin connect $copy_net
  $copy setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  incr macro_index
  puts [format "cts: %-36s beside %-28s %6.1f um from its nearest register, fed from %s" [[$pin getInst] getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [$parent getName]]
}
global_connect
detailed_placement

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

# Neighbours on a chain hold only by their clock-to-output against the skew
# between their clock pins, so each chain is reordered to take the flops of
# one leaf in a run. Leaves follow the order in which placement's chain met
# them, and flops keep their order within a leaf. The last flop stays last,
# since placement kept synchronizer first stages off the chain ends.
set scan_chains 9

proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![is_tree_cell [$inst getMaster]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set moved_links 0
set leaf_runs 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set last [scan_source [$bterm getNet]]
  if {$last eq ""} {
    error "cts: scan_out\[$chain\] is not driven by a scan flop"
  }
  set order [list $last]
  while {1} {
    set source [scan_source [[[lindex $order 0] findITerm SI] getNet]]
    if {$source eq ""} {
      break
    }
    set order [linsert $order 0 $source]
  }
  set first_net [[[lindex $order 0] findITerm SI] getNet]

  set keyed {}
  set index 0
  foreach inst [lrange $order 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend members $leaf $index
    lappend keyed [list $leaf $index $inst]
    incr index
  }
  set rank {}
  dict for {leaf indices} $members {
    set sum 0
    foreach i $indices {
      incr sum $i
    }
    dict set rank $leaf [expr {double($sum) / [llength $indices]}]
  }
  set ::scan_leaf_rank $rank
  set sorted [lsort -command {apply {{a b} {
    set rank_a [dict get $::scan_leaf_rank [lindex $a 0]]
    set rank_b [dict get $::scan_leaf_rank [lindex $b 0]]
    if {$rank_a != $rank_b} {
      return [expr {$rank_a < $rank_b ? -1 : 1}]
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $keyed]
  unset members

  set new_order [concat [lmap item $sorted {lindex $item 2}] [list [lindex $order end]]]
  set previous $first_net
  set previous_leaf ""
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved_links
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr leaf_runs
      set previous_leaf $leaf
    }
    set previous [[$inst findITerm QN] getNet]
  }
  puts [format "cts: scan chain %d, %d flops under %d leaves" $chain [llength $new_order] \
    [llength [dict keys $rank]]]
}

# Buffers that fed only scan inputs are left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![is_tree_cell [$inst getMaster]] || [string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: $moved_links scan links moved, $leaf_runs leaf runs in all, $removed buffers without loads removed"

# ============================================================================
# Propagated constraints
# ============================================================================

# The port budgets are given again from the real clock arrival. Their
# reference is the register nearest the mean arrival when the SDC is read,
# so the wires come first, as in sign-off.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func  $sdc_func
read_sdc -mode shift $sdc_shift
set_mode func

report_clock_skew
report_clock_latency
report_scenes tree

# ============================================================================
# Repair
# ============================================================================

repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin [cts_setup_margin]

estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -setup_margin [cts_setup_margin] -hold_margin [cts_hold_margin] {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]

detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_scenes cts
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
report_checks -path_delay min -fields {fanout capacitance slew}

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $out_dir/iqe.odb
write_def $out_dir/iqe.def
