# ============================================================================
# net_wires.tcl
# Routed and estimated wire of each net
# ============================================================================

set routed_db $::env(FLOW_ROUTED)
set rc_table  $::env(FLOW_RC)
set sdc_func  $::env(FLOW_SDC)
set out_file  $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "net_wires: FAILED $message"
  exit 1
}

foreach path [list $routed_db $rc_table $sdc_func] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# ---------------------------------------------------------------- RC table
# A table that leaves out a layer would keep the value of an earlier one
# without a word, so every signal layer and both wire lines must be there.
set in [open $rc_table r]
set rc_text [read $in]
close $in
set rc_layers {}
set wire_kinds {}
foreach line [split $rc_text \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+\S+\s*$} $line -> layer]} {
    lappend rc_layers $layer
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+\S+\s*$} $line -> kind]} {
    lappend wire_kinds $kind
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*set\s+layer_crowding\s+\{[^\}]*\}\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*[^#\s]} $line]} {
    fail "$rc_table: line not understood: $line"
  }
}
foreach layer $signal_layers {
  if {$layer ni $rc_layers} {
    fail "$rc_table gives no values for $layer"
  }
}
foreach kind {signal clock} {
  if {$kind ni $wire_kinds} {
    fail "$rc_table has no set_wire_rc -$kind line"
  }
}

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
read_db $routed_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_func

set cuts {V1 V2 V3 V4 V5 V6 V7}
set scene [sta::cmd_scene]
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {SIGNAL CLOCK} && [$db_net getWire] ne "NULL"} {
    lappend nets $net $db_net
  }
}
if {[llength $nets] == 0} {
  fail "no routed net in $routed_db"
}

# ============================================================================
# Routed wire
# ============================================================================

# Cut layer of a via, from its lower metal
set via_cut [dict create]
proc cut_of {shape} {
  global via_cut
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set name [$via getName]
  if {![dict exists $via_cut $name]} {
    if {![regexp {^M(\d+)$} [[$via getBottomLayer] getName] -> level]} {
      fail "via $name has no metal below it"
    }
    dict set via_cut $name V$level
  }
  return [dict get $via_cut $name]
}

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach {net db_net} $nets {
  set lengths [dict create {*}[concat {*}[lmap layer $signal_layers {list $layer 0}]]]
  set vias    [dict create {*}[concat {*}[lmap cut $cuts {list $cut 0}]]]
  $shape_iterator begin [$db_net getWire]
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      dict incr vias [cut_of $shape]
    } else {
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  set routed([$db_net getName]) [concat \
    [lmap layer $signal_layers {format %.3f [expr {[dict get $lengths $layer] / double($dbu)}]}] \
    [lmap cut $cuts {dict get $vias $cut}]]
}

# ============================================================================
# Estimates
# ============================================================================

# The routed block keeps its global routes, which the estimate follows.
proc wire_femtofarads {} {
  global nets scene
  set values {}
  foreach {net db_net} $nets {
    lappend values [format %.6f [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
  return $values
}

# ---------------------------------------------------------------- layer lengths
# The estimate is linear in each layer's capacitance. With 1 fF/um on one
# layer and none elsewhere it gives the length that the estimate puts on
# that layer, which the router's own layer choice need not match. The
# estimate also scales each layer's value between a lone and a crowded wire
# by the use of the global-route cells that the wire crosses, so the length
# is taken twice more, once counting only the lone share and once only the
# crowded one. The estimate hook gives set_layer_crowding for that.
if {![info exists ::env(FLOW_ESTIMATE_HOOK)] || ![file isfile $::env(FLOW_ESTIMATE_HOOK)]} {
  fail "no estimate hook, which sets the crowding of a layer"
}
source $::env(FLOW_ESTIMATE_HOOK)
if {[info commands set_layer_crowding] eq ""} {
  fail "the estimate hook $::env(FLOW_ESTIMATE_HOOK) gives no set_layer_crowding"
}
foreach layer $signal_layers {
  foreach {share factors} {all {1 1} lone {1 0} crowded {0 1}} {
    foreach other $signal_layers {
      set_layer_rc -layer $other -resistance 0.01 -capacitance [expr {$other eq $layer ? 1.0 : 1e-10}]
      set_layer_crowding $other {*}$factors
    }
    estimate_parasitics -global_routing
    set estimate_length($share,$layer) [wire_femtofarads]
  }
}

# ---------------------------------------------------------------- table values
set layer_crowding {}
source $rc_table
source $::env(FLOW_ESTIMATE_HOOK)
estimate_parasitics -global_routing
set estimated [wire_femtofarads]

# ============================================================================
# Net table
# ============================================================================

set out [open $out_file w]
puts $out [join [concat net use \
  [lmap layer $signal_layers {string cat length_$layer}] [lmap cut $cuts {string cat vias_$cut}] \
  [lmap layer $signal_layers {string cat estimate_length_$layer}] \
  [lmap layer $signal_layers {string cat estimate_lone_$layer}] \
  [lmap layer $signal_layers {string cat estimate_crowded_$layer}] estimated_ff] \t]
set index 0
foreach {net db_net} $nets {
  set name [$db_net getName]
  puts $out [join [concat [list $name [string tolower [$db_net getSigType]]] $routed($name) \
    [lmap layer $signal_layers {lindex $estimate_length(all,$layer) $index}] \
    [lmap layer $signal_layers {lindex $estimate_length(lone,$layer) $index}] \
    [lmap layer $signal_layers {lindex $estimate_length(crowded,$layer) $index}] [lindex $estimated $index]] \t]
  incr index
}

# The closing line lets a reader tell a whole table from a cut one.
puts $out "# end $index nets"
close $out

puts "net_wires: $index routed nets from $routed_db, estimated with $rc_table"
