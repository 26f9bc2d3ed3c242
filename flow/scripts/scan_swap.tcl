# ============================================================================
# scan_swap.tcl
# Plain flops replaced by ASAP7 scan flops
# ============================================================================

set swap_block [ord::get_db_block]
set swap_db    [ord::get_db]

set scan_en_net [$swap_block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# ---------------------------------------------------------------- swap
# swapMaster refuses a master with other pins, so each flop is rebuilt under
# its own name on the scan master. SDFH has only QN, as DFFHQN does. A
# DFFHQx4 keeps its Q net through an inverter behind the new QN.
proc rebuild_flop {inst scan_master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::swap_block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

set swapped  0
set inverted 0
foreach inst [$swap_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set flop [rebuild_flop $inst [$swap_db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $name -> vt]} {
    set q_net [[$inst findITerm Q] getNet]
    [$inst findITerm Q] disconnect
    set flop [rebuild_flop $inst [$swap_db findMaster SDFHx4_ASAP7_75t_$vt]]
    set qn_net [odb::dbNet_create $swap_block "[$flop getName]_qn"]
    [$flop findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $swap_block [$swap_db findMaster INVx2_ASAP7_75t_$vt] "[$flop getName]_q"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  } elseif {[regexp {^(DFF|DLL|DHL|SDF)} $name]} {
    error "scan_swap: [$inst getName] is a $name, which this swap does not take"
  } else {
    continue
  }
  [$flop findITerm SE] connect $scan_en_net
  incr swapped
}

# ---------------------------------------------------------------- supplies of new cells
global_connect

puts "scan_swap: $swapped flops on scan masters, $inverted behind an inverter"
