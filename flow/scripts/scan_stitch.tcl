# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

set stitch_block [ord::get_db_block]
set core_chains  8
set ring_chain   8

# ---------------------------------------------------------------- tracing
# Clock and data are followed back through buffers, inverters and clock
# gates, so a flop is known by the port that clocks it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_pass_cell {master} {
  return [regexp {^(BUF|INV|HB|ICG|CKINV|CKBUF)} [$master getName]]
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
    if {![is_pass_cell [$inst getMaster]]} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops that feed this input through at most two gates
proc data_sources {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    return [list $inst]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      set found [concat $found [data_sources $input [expr {$depth - 1}]]]
    }
  }
  return $found
}

# ---------------------------------------------------------------- scan flops
set flops(clk)      {}
set flops(ring_clk) {}
foreach inst [$stitch_block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk ring_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  set domain($inst) $port
  lappend flops($port) $inst
}

# The first stage of a synchronizer must not end a chain. It is known by its
# register name in iqe_sync_cell, or by data from the other clock through at
# most two gates (the reset gate of the cell).
set first_stages 0
foreach port {clk ring_clk} {
  foreach inst $flops($port) {
    set crossing [string match *.first_stage* [$inst getName]]
    foreach source [data_sources [$inst findITerm D] 2] {
      if {$domain($source) ne $port} {
        set crossing 1
      }
    }
    set first_stage($inst) $crossing
    incr first_stages $crossing
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- ordering
# A chain runs north up the west half of its strip and back south down the
# east half, in bands, so both ends lie near the scan pins on the south edge.
proc band_order {insts band reverse} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {$reverse} {
    set sorted [lreverse $sorted]
  }
  set order {}
  foreach item $sorted {
    lappend order [lindex $item 2]
  }
  return $order
}

proc round_trip_order {insts} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 1]
  }
  set band [expr {int(5.4 * [$::stitch_block getDbUnitsPerMicron])}]
  return [concat [band_order $west $band 0] [band_order $east $band 1]]
}

proc strips {insts count} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] {
      lappend strip [lindex $item 1]
    }
    lappend result $strip
  }
  return $result
}

set chain_of {}
set index 0
foreach strip [strips $flops(clk) $core_chains] {
  dict set chain_of $index [round_trip_order $strip]
  incr index
}
dict set chain_of $ring_chain [round_trip_order $flops(ring_clk)]

# A chain that would end on a first stage ends on the nearest flop before it
# that is not one, and the first stages move ahead of it.
dict for {chain order} $chain_of {
  set tail {}
  while {[llength $order] > 0 && $first_stage([lindex $order end])} {
    lappend tail [lindex $order end]
    set order [lrange $order 0 end-1]
  }
  if {[llength $order] == 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {[llength $tail] > 0} {
    set order [concat [lrange $order 0 end-1] [lreverse $tail] [list [lindex $order end]]]
  }
  dict set chain_of $chain $order
}

# ---------------------------------------------------------------- stitching
proc port_net {name} {
  set bterm [$::stitch_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

regexp {_75t_(\w+)$} $tap_cell -> first_vt
set scan_out_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$first_vt]

dict for {chain order} $chain_of {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::stitch_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low until the chain exists, so the tie goes.
  set bterm [$stitch_block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  # The last flop's output also feeds logic, so the port gets a buffer of
  # its own, as every port must.
  set buffer [odb::dbInst_create $stitch_block $scan_out_buffer_master "port_buffer_scan_out_$chain"]
  set buffer_net [odb::dbNet_create $stitch_block "port_net_scan_out_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffer_net
  $bterm connect $buffer_net
  puts [format "scan_stitch: chain %d on %-8s %5d flops" $chain \
    [expr {$chain == $ring_chain ? "ring_clk" : "clk"}] [llength $order]]
}

puts "scan_stitch: $first_stages synchronizer first stages kept off chain ends"

# ---------------------------------------------------------------- scan_en tree
# scan_en is held by case analysis in the functional constraints, which the
# repair steps leave alone, so its tree is built here. Leaves take runs of
# flops along the chains, which are already local, and a second level takes
# runs of leaves. The buffers stay dont_touch until the end of placement.
set leaf_size   32
set branch_size 12
set any_flop    [lindex [dict get $chain_of 0] 0]
regexp {_ASAP7_75t_(\w+)$} [[$any_flop getMaster] getName] -> flop_vt
set tree_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flop_vt]
set scan_en_net [$stitch_block findNet scan_en]

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc tree_buffer {name iterms} {
  set net [odb::dbNet_create $::stitch_block "${name}_net"]
  set buffer [odb::dbInst_create $::stitch_block $::tree_master $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  lassign [centre_of $iterms] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Flops in chain order first, then the clock gates and any other load.
set loads {}
dict for {chain order} $chain_of {
  foreach inst $order {
    lappend loads [$inst findITerm SE]
  }
}
foreach iterm [$scan_en_net getITerms] {
  if {[[$iterm getInst] findITerm SI] eq "NULL"} {
    lappend loads $iterm
  }
}

set leaves {}
for {set i 0} {$i < [llength $loads]} {incr i $leaf_size} {
  set group [lrange $loads $i [expr {$i + $leaf_size - 1}]]
  set leaf [tree_buffer "scan_en_leaf_[llength $leaves]" $group]
  lappend leaves [$leaf findITerm A]
}
set branches {}
for {set i 0} {$i < [llength $leaves]} {incr i $branch_size} {
  set group [lrange $leaves $i [expr {$i + $branch_size - 1}]]
  set branch [tree_buffer "scan_en_branch_[llength $branches]" $group]
  lappend branches $branch
}
foreach branch $branches {
  [$branch findITerm A] connect $scan_en_net
}
foreach leaf $leaves {
  [$leaf getInst] setDoNotTouch 1
}
foreach branch $branches {
  $branch setDoNotTouch 1
}
global_connect
puts "scan_stitch: scan_en tree of [llength $branches] branches and [llength $leaves] leaves"
