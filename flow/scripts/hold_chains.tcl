# ============================================================================
# hold_chains.tcl
# Hold terms at the end of every hold buffer chain
# ============================================================================

set final_db   $::env(FLOW_FINAL)
set spef_file  $::env(FLOW_SPEF)
set sdc_file   $::env(FLOW_SDC)
set corner     $::env(FLOW_CORNER)
set mode       $::env(FLOW_MODE)
set out_file   $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "hold_chains: FAILED $message"
  exit 1
}

foreach path [list $final_db $spef_file $sdc_file] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {$corner ni {ss ff}} {
  fail "corner $corner is neither ss nor ff"
}

# ============================================================================
# Design
# ============================================================================

# One corner and one mode a session, as sign-off times them
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [set lib_files_$corner] {
  read_liberty $lib
}
read_db $final_db
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]

# ============================================================================
# Chains
# ============================================================================

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return "a macro input"
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return "a scan input"
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return "a flop data input"
  }
  return "other logic"
}

# Timing endpoints among a chain's loads: register and macro data pins
proc is_endpoint {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] in {D SI}}]
}

set heads {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set source [driver_inst $input_net]
  if {$source ne "" && [is_hold_buffer $source]} {
    continue
  }
  lappend heads $inst
}

set rows 0
set out [open $out_file w]
puts $out [join {corner mode chain class buffers endpoint startpoint slack hold_time launch_clock capture_clock crpr data_delay buffer_delay} \t]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

foreach head $heads {
  set buffers {}
  set loads {}
  set stack [list $head]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend buffers [$current getName]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend stack [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  set kinds [lsort -unique [lmap iterm $loads {load_kind $iterm}]]
  set class [join $kinds " and "]
  if {$class eq ""} {
    set class "no load"
  }

  # A chain that feeds logic alone is timed through its head
  set targets {}
  foreach iterm $loads {
    if {[is_endpoint $iterm]} {
      lappend targets [list -to [sta::db_to_sta_pin $iterm]]
    }
  }
  if {[llength $targets] == 0} {
    lappend targets [list -through [sta::db_to_sta_pin [$head findITerm Y]]]
  }

  foreach target $targets {
    set ends [sta::find_timing_paths -path_delay min {*}$target -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    if {[$start_pin is_top_level_port]} {
      set launch_clock [[lindex $points 0] arrival]
    } else {
      set clock_pin [[$start_pin instance] find_pin CLK]
      if {$clock_pin in {"" NULL}} {
        set clock_pin [[$start_pin instance] find_pin clk]
      }
      if {$clock_pin in {"" NULL}} {
        fail "no clock pin at startpoint [get_full_name $start_pin]"
      }
      set launch_clock [expr {[get_property $clock_pin arrival_min_rise] * 1e-12}]
    }
    set buffer_delay 0.0
    set previous ""
    foreach point $points {
      set point_pin [$point pin]
      set name [get_full_name $point_pin]
      if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer] && $previous ne ""} {
        set buffer_delay [expr {$buffer_delay + [$point arrival] - $previous}]
      }
      set previous [expr {[regexp {^hold[0-9]+/A$} $name] ? [$point arrival] : ""}]
    }
    set pin_name [get_full_name [$end pin]]
    puts $out [join [list $corner $mode [$head getName] $class [llength $buffers] $pin_name \
      [get_full_name [[lindex $points 0] pin]] [ps [$end slack]] [ps [$end margin]] [ps $launch_clock] \
      [ps [$end target_clk_arrival]] [ps [$end check_crpr]] [ps [expr {[$end data_arrival_time] - $launch_clock}]] \
      [ps $buffer_delay]] \t]
    incr rows
  }
}
close $out

if {$rows == 0} {
  fail "no chain endpoint was timed"
}
puts "hold_chains: [llength $heads] chains, $rows endpoints timed at $corner in $mode mode, written to $out_file"
