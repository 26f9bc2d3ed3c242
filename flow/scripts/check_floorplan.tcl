# ============================================================================
# check_floorplan.tcl
# Placed design held to floorplan and scan targets
# ============================================================================

source $::env(FLOW_TECH)
set def_file $::env(FLOW_DEF)

# ---------------------------------------------------------------- targets
set aspect_target   1.5
set aspect_slack    0.01
set utilization_min 0.56
set utilization_max 0.70
set macro_halo      1.08
set macro_gap       0.48
set core_chains     8
set chain_spread    2
set scan_en_fanout  32
set core_straps     {M1 M2 M9}
set macro_straps    {M5 M6 M8}

set failures 0

proc fail {text} {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "check_floorplan: ok   $text"
}

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ============================================================================
# Outline and utilization
# ============================================================================

set width  [um [expr {$core_x1 - $core_x0}]]
set height [um [expr {$core_y1 - $core_y0}]]
set aspect [expr {$width / $height}]
if {abs($aspect - $aspect_target) > $aspect_slack} {
  fail [format "core %.3f x %.3f um has aspect %.3f, not %.2f" $width $height $aspect $aspect_target]
} else {
  pass [format "core %.3f x %.3f um, aspect %.3f, wide side north" $width $height $aspect]
}

set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set die_aspect [expr {$die_width / $die_height}]
if {abs($die_aspect - $aspect_target) > 0.001} {
  fail [format "die %.3f x %.3f um has aspect %.4f, not %.2f" $die_width $die_height $die_aspect $aspect_target]
} else {
  pass [format "die %.3f x %.3f um (%.1f um2), aspect %.4f" $die_width $die_height \
    [expr {$die_width * $die_height}] $die_aspect]
}

set used 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / ($width * $height)}]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
} else {
  pass [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]
}

# ============================================================================
# Macros
# ============================================================================

proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set distances [list \
        west  [expr {[$pin xMin] - [$box xMin]}] \
        east  [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] \
        north [expr {[$box yMax] - [$pin yMax]}]]
      set best ""
      foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
          set best $side
          set nearest $distance
        }
      }
      return $best
    }
  }
  return none
}

proc macros_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command by_x $found]
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

if {[llength $macros] != 12} {
  fail "[llength $macros] macros, not 12"
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    fail "[$inst getName] leaves the core"
  }
}

set tight 0
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set dx [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
    set dy [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    if {max($dx, $dy) < round($macro_gap * $dbu)} {
      fail "[$a getName] and [$b getName] are closer than $macro_gap um"
      incr tight
    }
  }
}
if {$tight == 0} {
  pass "macros at least $macro_gap um apart"
}

# ---------------------------------------------------------------- match array rows
set tags [macros_of fakeram_256x64]
set north {}
set south {}
foreach inst $tags {
  set box [$inst getBBox]
  if {[$box yMax] == $core_y1} {
    lappend north $inst
  } elseif {[$box yMin] == $core_y0} {
    lappend south $inst
  } else {
    fail "tag macro [$inst getName] is flush with neither the north nor the south core edge"
  }
}
foreach {row insts} [list north $north south $south] {
  if {[llength $insts] != 4} {
    fail "$row tag row holds [llength $insts] macros, not 4"
    continue
  }
  if {[[[lindex $insts end] getBBox] xMax] != $core_x1} {
    fail "$row tag row is not flush with the east core edge"
  }
  foreach {left right} $insts {
    set left_side  [pin_side $left]
    set right_side [pin_side $right]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || $left_side ne "east" || $right_side ne "west"} {
      fail "$row pair [$left getName] ([$left getOrient], pins $left_side) and [$right getName] ([$right getOrient], pins $right_side) does not face one channel"
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel < 2 * $macro_halo} {
      fail [format "$row channel of %.3f um is narrower than two halos" $channel]
    }
  }
  pass "$row tag row: two mirrored pairs facing their channels"
}

# ---------------------------------------------------------------- other macros
set walk [lindex [macros_of fakeram7_64x256] 0]
if {[[$walk getBBox] yMin] != $core_y0 || [pin_side $walk] ne "east"} {
  fail "walk cache [$walk getName] is not flush south with its pins facing the south tag row"
} elseif {[um [expr {[[[lindex $south 0] getBBox] xMin] - [[$walk getBBox] xMax]}]] < 2 * $macro_halo} {
  fail "walk cache is not west of the south tag row with a channel between"
} else {
  pass "walk cache at the west end of the south row, pins east"
}

set prefetch [macros_of fakeram7_128x64]
if {[llength $prefetch] != 2 || [pin_side [lindex $prefetch 0]] ne "east" || [pin_side [lindex $prefetch 1]] ne "west"} {
  fail "prefetch macros do not face each other"
} elseif {[[[lindex $prefetch 0] getBBox] yMax] != $core_y1 || [[[lindex $prefetch 1] getBBox] yMax] != $core_y1} {
  fail "prefetch macros are not flush with the north core edge"
} else {
  pass "prefetch pair on the north edge, facing each other"
}

set qctx [lindex [macros_of fakeram_32x46] 0]
set qbox [$qctx getBBox]
# Its top edge sits up to one M4 pitch low, where its pins meet the tracks.
set track_gap [expr {round(0.048 * $dbu)}]
if {$core_y1 - [$qbox yMax] >= $track_gap || [$qbox xMin] != $core_x0 || [pin_side $qctx] ne "east"} {
  fail "queue context macro is not in the north-west corner with its pins east"
} else {
  pass "queue context macro in the north-west corner, pins east"
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set outside   0
set unplaced  0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    incr outside
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
}
if {$outside > 0} {
  fail "$outside cells outside the core"
}
if {$intruders == 0 && $outside == 0 && $unplaced == 0} {
  pass "no cell within $macro_halo um of a macro or outside the core"
} elseif {$intruders > 5} {
  fail "$intruders cells in macro halos in all"
}

# ============================================================================
# Pins
# ============================================================================

set north_row_x0 [[[lindex $north 0] getBBox] xMin]
set south_row_x0 [[$walk getBBox] xMin]
# clk and rst_n enter through the south tag channels.
set south_channel_x0 [[[lindex $south 0] getBBox] xMax]
set south_channel_x1 [[[lindex $south 3] getBBox] xMin]
set band_y0      [[[lindex $south 0] getBBox] yMax]
set band_y1      [[[lindex $north 0] getBBox] yMin]

proc port_rule {name} {
  if {[string match axi_* $name]} {
    return [list top 0 $::north_row_x0]
  }
  if {[string match xlt_* $name]} {
    return [list right $::band_y0 $::band_y1]
  }
  if {[string match ring_* $name]} {
    return [list left [$::die yMin] [$::die yMax]]
  }
  if {$name in {clk rst_n}} {
    return [list bottom $::south_channel_x0 $::south_channel_x1]
  }
  if {[string match scan_* $name]} {
    return [list bottom 0 $::south_row_x0]
  }
  return {}
}

set misplaced 0
set counted   0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule [port_rule $name]
  if {$rule eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  lassign $rule edge from to
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  switch $edge {
    top    { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $from && [$box xMax] <= $to}] }
    bottom { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $from && [$box xMax] <= $to}] }
    left   { set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $from && [$box yMax] <= $to}] }
    right  { set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $from && [$box yMax] <= $to}] }
  }
  set layer [[[[lindex $bpins 0] getBoxes] getTechLayer] getName]
  if {[lsearch $signal_layers $layer] < 0} {
    set ok 0
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "port $name on $layer is not on its $edge stretch"
    }
  }
  incr counted
}
if {$misplaced == 0} {
  pass "$counted ports on the edge of their interface"
} elseif {$misplaced > 5} {
  fail "$misplaced ports off their edge in all"
}

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$inst findITerm SI] ne "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and ports that a net reaches, also behind repair buffers
proc reach {net depth} {
  set flops {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend flops $inst
    } elseif {$depth > 0 && $pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [reach $output [expr {$depth - 1}]] more_flops more_ports
        set flops [concat $flops $more_flops]
        set ports [concat $ports $more_ports]
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a plain flop"
  }
}

set visited [dict create]
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set expected [expr {$chain == $core_chains ? "ring_clk" : "clk"}]
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net    [$in_port getNet]
  set length 0
  set last   ""
  set broken ""
  while {1} {
    lassign [reach $net 8] next ports
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set broken "forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited $inst]} {
      set broken "meets [$inst getName] twice"
      break
    }
    dict set visited $inst $chain
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne $expected} {
      set broken "holds [$inst getName] on '$port'"
      break
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$broken eq "" && "scan_out\[$chain\]" ni [lindex [reach $net 8] 1]} {
    set broken "does not end on scan_out\[$chain\]"
  }
  if {$broken eq "" && $last ne "" && [string match *.first_stage* [$last getName]]} {
    set broken "ends on the synchronizer stage [$last getName]"
  }
  if {$broken ne ""} {
    fail "chain $chain $broken"
  } elseif {$length == 0} {
    fail "chain $chain is empty"
  } else {
    pass [format "chain %d on %-8s %5d flops" $chain $expected $length]
  }
  if {$chain < $core_chains} {
    lappend lengths $length
  }
}
set lengths [lsort -integer $lengths]
if {[llength $lengths] == $core_chains && [lindex $lengths end] - [lindex $lengths 0] > $chain_spread} {
  fail "core chains range from [lindex $lengths 0] to [lindex $lengths end] flops"
}
set missing [expr {[llength $scan_flops] - [dict size $visited]}]
if {$missing != 0} {
  fail "$missing of [llength $scan_flops] scan flops are on no chain"
} else {
  pass "every one of [llength $scan_flops] scan flops is on exactly one chain"
}

set scan_en_loads [llength [[$block findNet scan_en] getITerms]]
if {$scan_en_loads > $scan_en_fanout} {
  fail "scan_en drives $scan_en_loads pins without a tree"
} else {
  pass "scan_en drives $scan_en_loads tree buffers"
}

# ============================================================================
# Routing layers
# ============================================================================

# A macro grid strap lies over its macro and halo.
proc over_macro {wire} {
  set halo [expr {round($::macro_halo * $::dbu)}]
  foreach macro $::macros {
    set box [$macro getBBox]
    if {[$wire xMin] >= [$box xMin] - $halo && [$wire xMax] <= [$box xMax] + $halo &&
        [$wire yMin] >= [$box yMin] - $halo && [$wire yMax] <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

set routing_ok 1
if {$max_routing_layer ne "M7" || [lsearch $signal_layers $min_routing_layer] < 0} {
  fail "signal routing runs $min_routing_layer to $max_routing_layer, not within M1 to M7"
  set routing_ok 0
}
if {$signal_layers ne {M1 M2 M3 M4 M5 M6 M7} || $grid_layers ne {M8 M9}} {
  fail "signal layers $signal_layers and grid layers $grid_layers differ from M1 to M7 and M8, M9"
  set routing_ok 0
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "no supply net $net_name"
    set routing_ok 0
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    fail "$net_name pins lie on [lsort -unique $pin_layers], not M9 alone"
    set routing_ok 0
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ni {STRIPE FOLLOWPIN RING}} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in $core_straps} {
        continue
      }
      if {$layer ni $macro_straps || ![over_macro $wire]} {
        fail "$net_name has a [$wire getWireShapeType] on $layer outside the macro grids"
        set routing_ok 0
        break
      }
    }
  }
}
if {$routing_ok} {
  pass "signals on $min_routing_layer to $max_routing_layer, supply pins on M9, core straps on $core_straps, macro straps on $macro_straps"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures findings"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
