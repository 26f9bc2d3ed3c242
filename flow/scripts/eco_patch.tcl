# ============================================================================
# eco_patch.tcl
# New cones of the patched netlist copied into the final layout
# ============================================================================

set script_dir  [file dirname [file normalize [info script]]]
set final_db    $::env(FLOW_FINAL)
set changes     $::env(FLOW_CHANGES)
set out_dir     $::env(FLOW_OUT)
source $::env(FLOW_TECH)
source $script_dir/eco_frozen.tcl

set_thread_count $::env(FLOW_THREADS)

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
read_db $final_db
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

write_places $block $out_dir/released_places.txt

# ---------------------------------------------------------------- names
# The changes give names as the netlist prints them. The database escapes
# the brackets of names that are not buses.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

foreach inst [$block getInsts] {
  set inst_of([plain [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set net_of([plain [$net getName]]) $net
}

proc find_net {name} {
  if {![info exists ::net_of($name)]} {
    error "eco_patch: no net $name in the final layout"
  }
  return $::net_of($name)
}

proc find_inst {name} {
  if {![info exists ::inst_of($name)]} {
    error "eco_patch: no instance $name in the final layout"
  }
  return $::inst_of($name)
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $name"
  }
  return $master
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------- released state
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ============================================================================
# Scan chains as released
# ============================================================================

set scan_chains 9
set ring_chain  8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_pass_cell {master} {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]]
}

# Chains are traced back from scan_out through buffers and the inverters
# that repair put in.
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
    if {![is_pass_cell [$inst getMaster]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set last [scan_source [[$::block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$last eq ""} {
      error "eco_patch: scan_out\[$chain\] is not driven by a scan flop"
    }
    set order [list $last]
    while {1} {
      set source [scan_source [[[lindex $order 0] findITerm SI] getNet]]
      if {$source eq ""} {
        break
      }
      set order [linsert $order 0 $source]
      if {[llength $order] > 100000} {
        error "eco_patch: chain $chain loops"
      }
    }
    dict set chains $chain $order
  }
  return $chains
}

proc report_chains {chains prefix} {
  dict for {chain order} $chains {
    puts [format "%s chain %d on %-8s %5d flops" $prefix $chain \
      [expr {$chain == $::ring_chain ? "ring_clk" : "clk"}] [llength $order]]
  }
}

set chains [trace_chains]
report_chains $chains "released:"

# ============================================================================
# Fill
# ============================================================================

# Fill is taken out so that the new cells find free sites near their pins,
# and the finishing stage puts it back. Fill names follow their site, so the
# comparison of the final DEF with release 1.1's names each fill cell that
# changed.
set fill_before 0
foreach inst [$block getInsts] {
  incr fill_before [is_fill $inst]
}
remove_fillers
set fill_left 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
    incr fill_left
  }
}
puts "eco_patch: $fill_before fill cells removed ($fill_left of them left by remove_fillers)"

# ============================================================================
# Changes
# ============================================================================

set in [open $changes r]
set lines {}
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend lines [regexp -all -inline {\S+} $line]
}
close $in

set new_insts {}
set new_flops {}
set endpoints 0
set moves 0
set old_endpoint_nets {}

proc connect_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_patch: [$inst getName] has no pin $pin"
  }
  $iterm connect [find_net $name]
}

foreach words $lines {
  set kind [lindex $words 0]
  switch $kind {
    net {
      set name [lindex $words 1]
      set net_of($name) [odb::dbNet_create $block $name]
    }
    flop {
      lassign $words - name master - d_net - qn_net - clock_kind clock_source
      set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
      set inst_of($name) $inst
      if {$d_net ne "-"} {
        connect_pin $inst D $d_net
      }
      connect_pin $inst QN $qn_net
      lappend new_insts $inst
      lappend new_flops [list $inst $clock_kind $clock_source]
    }
    cell {
      set name [lindex $words 1]
      set inst [odb::dbInst_create $block [find_master [lindex $words 2]] $name]
      set inst_of($name) $inst
      foreach {pin net} [lrange $words 3 end] {
        connect_pin $inst $pin $net
      }
      lappend new_insts $inst
    }
    move {
      lassign $words - name gated_name gate
      set old [find_net $name]
      set gated [find_net $gated_name]
      set loads {}
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $gate
            && [[$iterm getMTerm] getName] ni {SI SE}} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
      }
      foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $gated
      }
      incr moves
    }
    pin {
      lassign $words - name pin net
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [find_net $net]
      if {$old ne "NULL"} {
        lappend old_endpoint_nets $old
      }
      incr endpoints
    }
    port {
      lassign $words - name net
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco_patch: no port $name"
      }
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect [find_net $net]
      if {$old ne "NULL"} {
        lappend old_endpoint_nets $old
      }
      incr endpoints
    }
    default {
      error "eco_patch: line not understood: $words"
    }
  }
}
puts "eco_patch: [llength $new_insts] cells created ([llength $new_flops] flops), $moves released nets gated,\
      $endpoints endpoints reconnected"

# ============================================================================
# Dead gates
# ============================================================================

# Gates whose outputs drive nothing go, and then the gates that fed only
# them. Flops, macros and clock gates stay, whatever they drive.
proc is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    return 0
  }
  return [expr {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set candidates $old_endpoint_nets
while {[llength $candidates] > 0} {
  set next {}
  foreach net $candidates {
    if {[catch {$net getName}] || [has_loads $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![is_gate $inst]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } else {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    set next [concat $next $inputs]
  }
  set candidates $next
}
set out [open $out_dir/removed.rpt w]
foreach item $removed {
  puts $out "removed [lindex $item 0] [lindex $item 1]"
}
close $out
puts "eco_patch: [llength $removed] gates left driving nothing removed"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the pins it connects to, released
# pins fixed and new cells as they move. Clock, scan and supply pins are
# joined later and do not pull.
set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

proc anchor_pins {inst} {
  set points {}
  set news {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[dict exists $::is_new [$peer getName]]} {
        lappend news $peer
      } else {
        lappend points [centre $peer]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list $points $news]
}

set core [$block getCoreArea]
set start_x [expr {([$core xMin] + [$core xMax]) / 2}]
set start_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $new_insts {
  set place([$inst getName]) [list $start_x $start_y]
  set anchors([$inst getName]) [anchor_pins $inst]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    lassign $anchors([$inst getName]) points news
    foreach peer $news {
      lappend points $place([$peer getName])
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set place([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Every released cell is locked, so that legalization moves the new
# cells alone.
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [dict get $released $name]
  }
}
set displacement 0
foreach inst $new_insts {
  set moved [distance [centre $inst] $place([$inst getName])]
  if {$moved > $displacement} {
    set displacement $moved
  }
}
puts [format "eco_patch: new cells legalized, largest move %.2f um" [expr {double($displacement) / $dbu}]]

# ============================================================================
# Clock, scan enable and chain of the new flops
# ============================================================================

# Leaf nets of a clock: nets that reach flop clock pins through buffers
# only, with the polarity of the root.
proc clock_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        incr sinks
      } elseif {[regexp {^(BUF|CKBUF)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    if {$sinks > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf whose nearest flop is nearest to the new flop
proc nearest_leaf {leaves inst} {
  set best ""
  set best_distance ""
  set here [centre $inst]
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SI] eq "NULL"} {
        continue
      }
      set d [distance $here [centre [$iterm getInst]]]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

set scan_en_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend scan_en_leaves [$inst findITerm Y]
  }
}
if {[llength $scan_en_leaves] == 0} {
  error "eco_patch: no scan_en tree in the final layout"
}

set chain_of {}
dict for {chain order} $chains {
  foreach inst $order {
    dict set chain_of [$inst getName] $chain
  }
}

foreach item $new_flops {
  lassign $item inst clock_kind clock_source
  if {$clock_kind eq "gate"} {
    set root [[[find_inst $clock_source] findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $clock_source] getNet]
  }
  set leaf [nearest_leaf [clock_leaves $root] $inst]
  if {$leaf eq ""} {
    error "eco_patch: no leaf of $clock_kind $clock_source for [$inst getName]"
  }
  [$inst findITerm CLK] connect $leaf

  set best ""
  foreach driver $scan_en_leaves {
    set d [distance [centre $inst] [centre [$driver getInst]]]
    if {$best eq "" || $d < $best_distance} {
      set best $driver
      set best_distance $d
    }
  }
  [$inst findITerm SE] connect [$best getNet]

  # The new flop goes ahead of the nearest core-chain flop on the same
  # leaf, else the nearest core-chain flop, so no chain gets a new end.
  set target ""
  foreach pass {leaf any} {
    foreach iterm [$leaf getITerms] {
      set peer [$iterm getInst]
      if {$pass eq "any" || ![dict exists $chain_of [$peer getName]]} {
        continue
      }
      set chain [dict get $chain_of [$peer getName]]
      if {$chain == $ring_chain} {
        continue
      }
      set d [distance [centre $inst] [centre $peer]]
      if {$target eq "" || $d < $target_distance} {
        set target $peer
        set target_distance $d
      }
    }
    if {$target ne ""} {
      break
    }
    dict for {name chain} $chain_of {
      if {$chain == $ring_chain} {
        continue
      }
      set peer [$block findInst $name]
      set d [distance [centre $inst] [centre $peer]]
      if {$target eq "" || $d < $target_distance} {
        set target $peer
        set target_distance $d
      }
    }
  }
  set chain [dict get $chain_of [$target getName]]
  set si [$target findITerm SI]
  set si_net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $si_net
  $si connect [[$inst findITerm QN] getNet]
  set order [dict get $chains $chain]
  set index [lsearch -exact $order $target]
  dict set chains $chain [linsert $order $index $inst]
  dict set chain_of [$inst getName] $chain
  puts [format "eco_patch: %s on %s, scan_en from %s, chain %d ahead of %s (%.1f um)" \
    [$inst getName] [$leaf getName] [[$best getInst] getName] $chain [$target getName] \
    [expr {double($target_distance) / $dbu}]]
}

global_connect

# ---------------------------------------------------------------- chains as patched
# Traced again from the ports, so that the count checks the stitching.
set traced [trace_chains]
dict for {chain order} $chains {
  if {[llength [dict get $traced $chain]] != [llength $order]} {
    error "eco_patch: chain $chain traces to [llength [dict get $traced $chain]] flops, expected [llength $order]"
  }
}
report_chains $traced "scan_stitch:"

# ============================================================================
# Checks
# ============================================================================

set failures {}
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}
if {[check_places $block $out_dir/released_places.txt $out_dir/removed.rpt eco_patch] > 0} {
  lappend failures "released cells moved"
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
        && [$iterm isInputSignal]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

# ---------------------------------------------------------------- touched nets
# Nets whose pins changed lose their wires in the routing stage.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set out [open $out_dir/touched_nets.txt w]
puts $out [join $touched \n]
close $out

set out [open $out_dir/patch.rpt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $out [format "added   %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach item $removed {
  puts $out "removed [join $item]"
}
foreach name $touched {
  puts $out "touched $name"
}
close $out
puts "eco_patch: [llength $new_insts] cells added, [llength $removed] removed, [llength $touched] nets with other pins"

write_db      $out_dir/iqe.odb
write_def     $out_dir/iqe.def
write_verilog $out_dir/iqe.v

foreach failure $failures {
  puts "eco_patch: FAILED $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "eco_patch: checks passed"
