# ============================================================================
# eco_route.tcl
# Incremental routing of the nets that the patch touched
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set patched_db $::env(FLOW_PATCHED)
set touched    $::env(FLOW_TOUCHED)
set places     $::env(FLOW_PLACES)
set removed    $::env(FLOW_REMOVED)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)
source $script_dir/eco_frozen.tcl

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- routing settings
# Those of the release's routing stage
set layer_adjustment 0.25
set route_iterations 64
set route_attempts   3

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
read_db $patched_db
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set names {}
set in [open $touched r]
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $in

# ---------------------------------------------------------------- rerouting
# The patch changed the pins in an earlier session, so the incremental
# global route has not seen it. Each net's wire goes, and one of its pins is
# taken off and put back, which marks the net for the incremental route.
proc release_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

proc routed_count {report} {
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

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  lappend nets $net
}
set rerouted [lmap net $nets {$net getName}]

global_route -start_incremental
release_nets $nets
set report $out_dir/congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
  puts "eco_route: global route overflows ($message), see $report"
  exit 1
}
puts "eco_route: [llength $nets] nets routed again globally"

set antennas [check_antennas -report_file $out_dir/antenna_global.rpt]
puts "eco_route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin 10
}

# ============================================================================
# Detailed route
# ============================================================================

# A pin that the router finds no access point for (DRT-1231) can stop it on
# a net that the patch did not touch. That net's wire goes too, and the
# route runs again.
for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
  set status [catch {
    detailed_route \
      -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer \
      -droute_end_iter $route_iterations \
      -output_drc $out_dir/route_drc.rpt \
      -verbose 1
  } message]
  if {!$status} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == $route_attempts} {
    error "eco_route: detailed route failed: $message"
  }
  set more {}
  foreach {- inst_name pin_name} [regexp -all -inline {([^\s/]+)/(\w+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend more [$iterm getNet]
    }
  }
  if {[llength $more] == 0} {
    error "eco_route: DRT-1231 names no pin of the design: $message"
  }
  puts "eco_route: DRT-1231 on [join [lmap net $more {$net getName}] {, }], their wires removed"
  lappend rerouted {*}[lmap net $more {$net getName}]
  global_route -start_incremental
  release_nets $more
  global_route -end_incremental -congestion_report_file $report
}

set violations [routed_count $out_dir/route_drc.rpt]
puts "eco_route: $violations router violations"
puts "eco_route: [check_antennas -report_file $out_dir/antenna.rpt] antenna violations"

set out [open $out_dir/rerouted.rpt w]
puts $out [join [lsort -unique $rerouted] \n]
close $out
puts "eco_route: [llength [lsort -unique $rerouted]] nets rerouted"

# ============================================================================
# Checkpoint
# ============================================================================

set moved [check_places $block $places $removed eco_route]
write_db      $out_dir/iqe.odb
write_def     $out_dir/iqe.def
write_verilog $out_dir/iqe.v
if {$violations > 0 || $moved > 0} {
  exit 1
}
