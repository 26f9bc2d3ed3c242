# ============================================================================
# views_check.tcl
# Reads a hand-off view alone, as a top would
# ============================================================================

set check   $::env(CHECK_KIND)
set views   $::env(CHECK_VIEWS)
set corner  $::env(CHECK_CORNER)
source $::env(FLOW_TECH)

proc fail {message} {
  puts "views_check: FAIL $message"
  exit 1
}

if {$corner ni {ss tt ff}} {
  fail "unknown corner '$corner'"
}

# ============================================================================
# Timing model with the abstract
# ============================================================================

# A model has no arcs to an output that a tie cell drives, and the reader
# warns of each. Those warnings are silenced and the outputs are checked
# here instead: each must be tied, through buffers at most, in the netlist.
proc untimed_outputs {lib_file} {
  set in [open $lib_file r]
  set depth 0
  set pin ""
  set found {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      set output 0
      set timed 0
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*output} $line]} {
      set output 1
    } elseif {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
      set timed 1
    }
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      if {$output && !$timed} {
        lappend found $pin
      }
      set pin ""
    }
  }
  close $in
  return [lsort $found]
}

proc tied_nets {netlist} {
  set in [open $netlist r]
  set text [read $in]
  close $in
  set tied {}
  set buffers {}
  foreach statement [split $text \;] {
    if {![regexp {^\s*(\S+)\s+\S+\s*\((.*)\)\s*$} $statement -> cell pins]} {
      continue
    }
    set connections [regexp -all -inline {\.(\w+)\(\s*([^\)\s]+)\s*\)} $pins]
    if {[regexp {^TIE(HI|LO)} $cell]} {
      foreach {- pin net} $connections {
        lappend tied $net
      }
    } elseif {[regexp {^BUF} $cell]} {
      set buffer {}
      foreach {- pin net} $connections {
        dict set buffer $pin $net
      }
      lappend buffers $buffer
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach buffer $buffers {
      if {[dict exists $buffer A] && [dict get $buffer A] in $tied && [dict get $buffer Y] ni $tied} {
        lappend tied [dict get $buffer Y]
        set grown 1
      }
    }
  }
  return $tied
}

if {$check eq "model"} {
  set model $views/iqe_$corner.lib
  foreach view [list $views/iqe.lef $model $views/iqe.v] {
    if {![file isfile $view]} {
      fail "missing view $view"
    }
  }
  suppress_message STA 9716
  read_lef $tech_lef
  read_lef $views/iqe.lef
  read_liberty $model

  set master [[ord::get_db] findMaster iqe_top]
  if {$master eq "NULL"} {
    fail "iqe.lef has no iqe_top"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lib_pins [lmap pin [get_lib_pins iqe_top_$corner/iqe_top/*] {get_property $pin name}]
  set lef_only {}
  foreach pin $lef_pins {
    if {$pin ni $lib_pins} {
      lappend lef_only $pin
    }
  }
  set lib_only {}
  foreach pin $lib_pins {
    if {$pin ni $lef_pins} {
      lappend lib_only $pin
    }
  }
  if {[llength $lef_only] || [llength $lib_only]} {
    fail "[file tail $model]: pins in the LEF only: [lrange $lef_only 0 4], in the Liberty only: [lrange $lib_only 0 4]"
  }

  set untimed [untimed_outputs $model]
  set tied [tied_nets $views/iqe.v]
  set loose {}
  foreach pin $untimed {
    if {$pin ni $tied} {
      lappend loose $pin
    }
  }
  set timed_ties {}
  foreach pin $lib_pins {
    if {$pin in $tied && $pin ni $untimed} {
      lappend timed_ties $pin
    }
  }
  if {[llength $loose] || [llength $timed_ties]} {
    fail "[file tail $model]: untimed outputs not tied: [lrange $loose 0 4], tied outputs with arcs: [lrange $timed_ties 0 4]"
  }
  puts "views_check: [file tail $model] read with iqe.lef, [llength $lib_pins] signal pins in both,\
    [llength $untimed] untimed outputs, each tied in iqe.v"
  exit 0
}

if {$check ne "sdc"} {
  fail "unknown check '$check'"
}

# ============================================================================
# Constraints as plain SDC
# ============================================================================

# The file must stand alone at a top: SDC commands only, no sourced files, no
# variables and no reference pins, which a model of the block does not have.
set sdc $::env(CHECK_SDC)
if {![file isfile $sdc]} {
  fail "missing constraints file $sdc"
}
set sdc_commands {
  create_clock create_generated_clock current_design group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_disable_timing set_false_path set_input_delay
  set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
  set_max_transition set_min_delay set_multicycle_path set_output_delay
  set_propagated_clock set_timing_derate set_units
}
set in [open $sdc r]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set faults 0
set number 0
foreach line [split $text \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [split $line] 0]
  set bare [regsub -all {\{[^\}]*\}} $line {}]
  if {$command ni $sdc_commands} {
    puts "views_check: FAIL [file tail $sdc] line $number: $command is not a constraint command"
    incr faults
  } elseif {[string first \$ $bare] >= 0 || [string first :: $bare] >= 0} {
    puts "views_check: FAIL [file tail $sdc] line $number: reads a variable"
    incr faults
  } elseif {[string first -reference_pin $line] >= 0} {
    puts "views_check: FAIL [file tail $sdc] line $number: port delay against a reference pin"
    incr faults
  }
}
if {$faults > 0} {
  fail "[file tail $sdc]: $faults lines that do not stand alone"
}

# ---------------------------------------------------------------- read with the views
foreach view [list $views/iqe.v $views/iqe.spef] {
  if {![file isfile $view]} {
    fail "missing view $view"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_files_$corner] {
  read_liberty $lib
}
read_verilog $views/iqe.v
link_design iqe_top

puts "views_check: reading [file tail $sdc]"
read_sdc $sdc
read_spef $views/iqe.spef
check_setup
puts [format "views_check: %s read with the views, setup %.2f ps, hold %.2f ps" [file tail $sdc] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
