# ============================================================================
# floorplan.tcl
# Outline, macros, pins, taps and scan flops
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set netlist    $::env(FLOW_NETLIST)
set sdc_files  $::env(FLOW_SDC)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- floorplan settings
set utilization       0.56
set aspect            1.5
set core_space        1.152
set rows_step         8
set macro_halo        1.08
set macro_gap         0.48
set place_density     $::env(FLOW_PLACE_DENSITY)
set hold_per_pin      5
set tag_comparators   5
set qctx_gap          16.2

# One comparator of a way slice (lookup key or predicate against a 64-bit
# tag), taken as 208 cells of 0.125 um2, since the flat netlist keeps no
# module boundary to measure it by.
set comparator_area   26.0

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files_ss {
  read_liberty $lib
}
read_verilog $netlist
link_design iqe_top
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $rc_file
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc macros_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  return $master
}

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Scan flops are larger than the plain ones they replace, and the outline is
# sized on the scan netlist, so the swap is counted before it happens.
set scan_growth 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [find_master SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area [$inst getMaster]]}]
  }
}
set cell_area [expr {$cell_area + $scan_growth}]

set site_master ""
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width  [um [$site_master getWidth]]
set row_height  [um [$site_master getHeight]]

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height_target [expr {sqrt($core_target / $aspect)}]
if {[info exists ::env(FLOW_CORE_ROWS)] && $::env(FLOW_CORE_ROWS) ne ""} {
  set rows  $::env(FLOW_CORE_ROWS)
  set sites $::env(FLOW_CORE_SITES)
} else {
  set rows  [expr {$rows_step * int(round($height_target / $row_height / $rows_step))}]
  set sites [expr {int(round($aspect * $rows * $row_height / $site_width))}]
}
puts [format "floorplan: cells %.1f um2 (scan %+.1f), macros %.1f um2, target core %.1f um2" \
  $cell_area $scan_growth $macro_area $core_target]
puts [format "floorplan: %d rows x %d sites = %.3f x %.3f um" \
  $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# The core edges lie on the M4 track grid (24 tracks in, and rows in steps of
# eight), so the fakeram pins of macros flush with an edge are on track. The
# east and west margins are wider, so that the die itself is 1.5 times as
# wide as it is high. They must fall on the site grid, which also puts them
# on the M3, M5 and M7 tracks.
if {$rows % $rows_step != 0} {
  error "floorplan: $rows rows is not a multiple of $rows_step"
}
set die_height  [expr {$rows * $row_height + 2 * $core_space}]
set side_space  [expr {($aspect * $die_height - $sites * $site_width) / 2}]
set side_sites  [expr {$side_space / $site_width}]
if {abs($side_sites - round($side_sites)) > 1e-6 || $side_space < $core_space} {
  error [format "floorplan: side margin %.4f um is off the site grid or under %.3f um" $side_space $core_space]
}
puts [format "floorplan: die %.3f x %.3f um, margins %.3f um north and south, %.3f um east and west" \
  [expr {$aspect * $die_height}] $die_height $core_space $side_space]
initialize_floorplan -rows $rows -sites $sites -core_space [list $core_space $core_space $side_space $side_space] -site $site
source $platform_dir/openRoad/make_tracks.tcl
if {![info exists ::env(FLOW_TRACKS_HOOK)] || ![file isfile $::env(FLOW_TRACKS_HOOK)]} {
  error "floorplan: no track hook, which aligns the tracks to the sites"
}
source $::env(FLOW_TRACKS_HOOK)

set core     [$block getCoreArea]
set die      [$block getDieArea]
set core_x0  [um [$core xMin]]
set core_y0  [um [$core yMin]]
set core_x1  [um [$core xMax]]
set core_y1  [um [$core yMax]]
set die_x1   [um [$die xMax]]
set die_y1   [um [$die yMax]]

# The fakeram pins sit 12 nm above a 48 nm grid of the macro. Edges that are
# not flush with the core go where that grid meets the tracks.
set tech       [$db getTech]
set pin_inset  0.012
set m4_grid    [$block findTrackGrid [$tech findLayer M4]]
set m4_origin  [um [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_pitch   [um [lindex [$m4_grid getGridPatternY 0] 2]]

proc track_edge {value origin pitch} {
  set base [expr {$origin - $::pin_inset}]
  return [expr {$base + floor(($value - $base) / $pitch + 1e-9) * $pitch}]
}

# ============================================================================
# Macros
# ============================================================================

set tag_ways   [macros_of fakeram_256x64]
set walk_cache [macros_of fakeram7_64x256]
set prefetch   [macros_of fakeram7_128x64]
set qctx       [macros_of fakeram_32x46]
if {[llength $tag_ways] != 8 || [llength $walk_cache] != 1 || [llength $prefetch] != 2 || [llength $qctx] != 1} {
  error "floorplan: expected 8 + 1 + 2 + 1 macros, found [llength $tag_ways] + [llength $walk_cache] + [llength $prefetch] + [llength $qctx]"
}

set tag_master  [find_master fakeram_256x64]
set walk_master [find_master fakeram7_64x256]
set pre_master  [find_master fakeram7_128x64]
set ctx_master  [find_master fakeram_32x46]

proc input_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ---------------------------------------------------------------- channel widths
# A channel holds the hold buffers of the macro pins that face it and the
# logic that reads them, at the placement density, over the macro height.
set tag_w     [um [$tag_master getWidth]]
set tag_h     [um [$tag_master getHeight]]
set walk_w    [um [$walk_master getWidth]]
set walk_h    [um [$walk_master getHeight]]
set pre_w     [um [$pre_master getWidth]]
set pre_h     [um [$pre_master getHeight]]
set ctx_w     [um [$ctx_master getWidth]]
set ctx_h     [um [$ctx_master getHeight]]
regexp {_75t_(\w+)$} $tap_cell -> first_vt
set hold_area [master_area [find_master BUFx2_ASAP7_75t_$first_vt]]
set flop_area [master_area [find_master SDFHx1_ASAP7_75t_$first_vt]]
set channel_step [expr {8 * $site_width}]

set tag_hold     [expr {2 * $hold_per_pin * [input_pins $tag_master] * $hold_area}]
set tag_slices   [expr {2 * $tag_comparators * $comparator_area}]
set tag_channel  [snap_up [expr {($tag_hold + $tag_slices) / ($place_density * $tag_h)}] $channel_step]

set walk_hold    [expr {$hold_per_pin * [input_pins $walk_master] * $hold_area}]
set walk_slices  [expr {4 * $tag_comparators * $comparator_area}]
set walk_strip   [snap_up [expr {($walk_hold + $walk_slices) / ($place_density * $walk_h)}] $channel_step]

set pre_hold     [expr {2 * $hold_per_pin * [input_pins $pre_master] * $hold_area}]
set pre_beat     [expr {256 * $flop_area}]
set pre_channel  [snap_up [expr {($pre_hold + $pre_beat) / ($place_density * $pre_h)}] $channel_step]

puts [format "floorplan: tag channel %.3f um (hold %.1f + slices %.1f um2)" $tag_channel $tag_hold $tag_slices]
puts [format "floorplan: walk channel %.3f um (hold %.1f + slices %.1f um2)" $walk_strip $walk_hold $walk_slices]
puts [format "floorplan: prefetch channel %.3f um (hold %.1f + beat %.1f um2)" $pre_channel $pre_hold $pre_beat]

# ---------------------------------------------------------------- match array
# Each row is two mirrored pairs from the east edge inwards. The left macro of
# a pair is flipped (MY) so that both pin edges face the shared channel. Backs
# that meet keep a gap, since abutting fakeram obstructions break M4 spacing.
set pair_w     [expr {2 * $tag_w + $tag_channel}]
set north_x0   [expr {$core_x1 - 2 * $pair_w - $macro_gap}]
set north_y    [expr {$core_y1 - $tag_h}]
set south_y    $core_y0
set band_y0    [expr {$core_y0 + $tag_h}]
set band_y1    $north_y

set macro_places {}
foreach {row y ways} [list north $north_y [lrange $tag_ways 0 3] south $south_y [lrange $tag_ways 4 7]] {
  foreach pair {0 1} {
    set pair_x [expr {$north_x0 + $pair * ($pair_w + $macro_gap)}]
    lappend macro_places [lindex $ways [expr {2 * $pair}]]     $pair_x MY
    lappend macro_places [lindex $ways [expr {2 * $pair + 1}]] [expr {$pair_x + $tag_w + $tag_channel}] R0
    set y_of([lindex $ways [expr {2 * $pair}]])     $y
    set y_of([lindex $ways [expr {2 * $pair + 1}]]) $y
  }
}

# The walk cache is flipped (MY) at the west end of the south row, so that
# its pin edge faces the back of the first tag macro across a channel for its
# slices. Turned R270, its M4 pins lay side by side at the M4 pitch and the
# router could not reach them without end-of-line and cut spacing errors.
set walk_x     [expr {$north_x0 - $walk_strip - $walk_w}]
set walk_y     $core_y0
set south_x0   $walk_x
lappend macro_places [lindex $walk_cache 0] $walk_x MY
set y_of([lindex $walk_cache 0]) $walk_y

# ---------------------------------------------------------------- command side
set ctx_x      $core_x0
set ctx_y      [track_edge [expr {$core_y1 - $ctx_h}] $m4_origin $m4_pitch]
lappend macro_places [lindex $qctx 0] $ctx_x MY
set y_of([lindex $qctx 0]) $ctx_y

set pre_x0     [expr {$core_x0 + $ctx_w + $qctx_gap}]
set pre_y      [expr {$core_y1 - $pre_h}]
lappend macro_places [lindex $prefetch 0] $pre_x0 MY
lappend macro_places [lindex $prefetch 1] [expr {$pre_x0 + $pre_w + $pre_channel}] R0
set y_of([lindex $prefetch 0]) $pre_y
set y_of([lindex $prefetch 1]) $pre_y

foreach {name x orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y_of($name)] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-44s %-5s %8.3f %8.3f %8.3f %8.3f" $name $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Every macro pin must lie on a track of the layer that reaches it.
foreach {name x orient} $macro_places {
  set inst [$block findInst $name]
  set iterm [$inst findITerm "addr_in\[0\]"]
  set pin [$iterm getBBox]
  set centre [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set offset [expr {fmod($centre - $m4_origin + 1e-6, $m4_pitch)}]
  if {$offset > 2e-6} {
    error [format "floorplan: pins of %s are %.3f um off track" $name $offset]
  }
}

if {$walk_y + $walk_h > $band_y1} {
  error "floorplan: walk cache reaches the north row"
}

# ============================================================================
# Pins
# ============================================================================

# Ports of one interface in pattern order, then netlist order, buses in bit order
proc interface_ports {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    regexp {\[(\d+)\]$} $name -> bit
    if {![info exists bit]} {
      set bit 0
    }
    set group 0
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend found [list $group $base $bit $name]
        break
      }
      incr group
    }
    unset bit
  }
  set seen {}
  foreach item $found {
    set base [lindex $item 1]
    if {![dict exists $seen $base]} {
      dict set seen $base [dict size $seen]
    }
  }
  set keyed {}
  foreach item $found {
    lassign $item group base bit name
    lappend keyed [list $group [dict get $seen $base] $bit $name]
  }
  set names {}
  foreach item [lsort -command compare_keys $keyed] {
    lappend names [lindex $item 3]
  }
  return $names
}

proc compare_keys {a b} {
  foreach i {0 1 2} {
    set diff [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$diff != 0} {
      return $diff
    }
  }
  return 0
}

proc track_of {layer_name vertical} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$vertical} {
    return [list [um [lindex [$grid getGridPatternX 0] 0]] [um [lindex [$grid getGridPatternX 0] 2]]]
  }
  return [list [um [lindex [$grid getGridPatternY 0] 0]] [um [lindex [$grid getGridPatternY 0] 2]]]
}

# Alternates two layers along one edge, each pin on a track of its layer.
proc place_edge {ports edge from to layers} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set vertical [expr {$edge eq "top" || $edge eq "bottom"}]
  set index 0
  foreach name $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [track_of $layer $vertical] offset pitch
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      top    { set location [list $along $::die_y1] }
      bottom { set location [list $along 0] }
      left   { set location [list 0 $along] }
      right  { set location [list $::die_x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %3d pins on %-6s %8.3f to %8.3f on %s" $count $edge $from $to $layers]
}

# ---------------------------------------------------------------- north, AXI
set read_ports  [interface_ports {axi_ar* axi_r*}]
set write_ports [interface_ports {axi_aw* axi_w* axi_b*}]
set axi_x0      [expr {$core_x0 + $ctx_w + 2.0}]
set axi_x1      [expr {$north_x0 - 2.0}]
set axi_split   [expr {$axi_x0 + ($axi_x1 - $axi_x0) * [llength $read_ports] / double([llength $read_ports] + [llength $write_ports])}]
place_edge $read_ports  top $axi_x0 $axi_split {M5 M7}
place_edge $write_ports top $axi_split $axi_x1 {M5 M7}

# ---------------------------------------------------------------- east, translation pipeline
set xlt_ports [interface_ports {xlt_req_* xlt_rsp_* xlt_fill_*}]
place_edge $xlt_ports right [expr {$band_y0 + 2.0}] [expr {$band_y1 - 2.0}] {M4 M6}

# ---------------------------------------------------------------- west, ring
set ring_ports [interface_ports {ring_clk ring_rst_n ring_node_id ring_in_* ring_out_*}]
set ring_mid   [expr {($core_y0 + $core_y1) / 2}]
place_edge $ring_ports left [expr {$ring_mid - 12.0}] [expr {$ring_mid + 12.0}] {M4 M6}

# ---------------------------------------------------------------- south, clock, reset and scan
# Each chain's input and output sit side by side west of the walk cache, the
# ring chain (8) at the west end next to the ring logic.
set scan_ports {}
foreach chain {8 0 1 2 3 4 5 6 7} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend scan_ports scan_en
place_edge $scan_ports bottom [expr {$core_x0 + 4.0}] [expr {$south_x0 - 4.0}] {M5}

# clk and rst_n enter at the mouths of the south tag channels, which are open
# to the band. The clock root is then central. rst_n also gates the lookup
# port's ready and valid outputs on its way to the east pins, so it takes the
# channel nearer the east edge.
set west_mouth [expr {$north_x0 + $tag_w + $tag_channel / 2}]
set east_mouth [expr {$core_x1 - $tag_w - $tag_channel / 2}]
place_edge {clk} bottom [expr {$west_mouth - 0.5}] [expr {$west_mouth + 0.5}] {M5}
place_edge {rst_n} bottom [expr {$east_mouth - 0.5}] [expr {$east_mouth + 0.5}] {M5}

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: $unplaced"
}

# ============================================================================
# Rows and taps
# ============================================================================

# The halo keeps rows off every macro edge, so the pins on the channel side
# stay free for the router and the back edges take no sliver rows.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ============================================================================
# Supply connections
# ============================================================================

# The rules are kept in the database, so the scan swap below and every later
# stage join the supply pins of new cells with global_connect. The grid
# itself is built in the next stage.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Scan flops
# ============================================================================

source $script_dir/scan_swap.tcl

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area
write_db  $out_dir/iqe.odb
write_def $out_dir/iqe.def

# ============================================================================
# Timing against the margin
# ============================================================================

# The scan netlist is timed after the checkpoint is written, with ideal
# clocks and without wires, since no cell is placed yet. Nothing is repaired
# here, so high-fanout nets still drive their loads unbuffered.
source $::env(FLOW_MARGINS)
set uncertainty [expr {35 + [floorplan_setup_margin]}]
set_clock_uncertainty -setup $uncertainty [all_clocks]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
with_output_to_variable worst_text { report_worst_slack -max -digits 2 }
if {![regexp {worst slack max (-?[0-9.]+)} $worst_text -> worst]} {
  error "floorplan: no worst setup slack in: $worst_text"
}
puts [format "floorplan: worst setup slack %.2f ps at %.0f ps uncertainty, ideal clocks, no wires" \
  $worst $uncertainty]
