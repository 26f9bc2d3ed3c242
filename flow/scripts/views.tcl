# ============================================================================
# views.tcl
# Hand-off views of the finished block
# ============================================================================

set final_db   $::env(FLOW_FINAL)
set view       $::env(FLOW_VIEW)
set out_dir    $::env(FLOW_OUT)
set work_dir   $out_dir/work
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

# Each corner is timed in a session of its own. With several corners
# loaded, the model of the fast corner takes the slow clock-to-output.
if {$view eq "abstract"} {
  set corner tt
} else {
  set corner $::env(FLOW_CORNER)
  set mode   $::env(FLOW_MODE)
}
if {$view ni {abstract resolve time}} {
  error "views: unknown view $view"
}
if {$corner ni {ss tt ff}} {
  error "views: unknown corner $corner"
}
set lib_files [set lib_files_$corner]

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_db $final_db

# ============================================================================
# Abstract, netlist and parasitics
# ============================================================================

# Fillers, decaps and taps have no Liberty view. The timing netlist leaves
# them out, so that a top links it without warnings; the netlist with supply
# connections keeps them for layout versus schematic.
if {$view eq "abstract"} {
  set physical_only {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
      lappend physical_only $master
    }
  }
  puts "views: [llength $physical_only] masters without timing left out of iqe.v"

  # Each layer that the block uses is closed over the die, as the platform's
  # own flow writes a block, so that an ECO inside the block leaves the
  # top's abstract as it was. The wires' own obstructions go to work/ for
  # comparison with the LEF of release 1.1, which was written that way.
  write_abstract_lef -bloat_occupied_layers $out_dir/iqe.lef
  write_abstract_lef $work_dir/iqe_detailed.lef
  write_verilog -remove_cells $physical_only $out_dir/iqe.v
  write_verilog -include_pwr_gnd $out_dir/iqe_pg.v

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/iqe.spef
  exit 0
}

# The wires come in ahead of the constraints, so that the reference register
# of each port budget is chosen on extracted timing, as at sign-off.
read_spef $out_dir/iqe.spef

# ---------------------------------------------------------------- port slacks
# A clock port's slack is that of every path launched from its tree, output
# paths too, so it is listed as a clock and not as an input.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set kind [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
    puts $out [join [list $name $kind [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
  close $out
}

# ============================================================================
# Port delays resolved to numbers
# ============================================================================

# A budget given against a reference register counts from the clock's
# arrival at that register: late for an input's -max and an output's -min,
# early for the other two, as the timer takes them.
proc clock_arrival {pin_name clock} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    error "views: reference pin $pin_name matches [llength $pins] pins"
  }
  with_output_to_variable text [list report_arrival -digits 6 $pins]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "views: no rising arrival of $clock at $pin_name"
  }
  return [list $early $late]
}

proc resolve_port_delays {referenced resolved title origin} {
  set in [open $referenced r]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in

  set out [open $resolved w]
  puts $out "# [string repeat = 76]"
  puts $out "# [file tail $resolved]"
  puts $out "# $title"
  puts $out "# [string repeat = 76]"
  puts $out "# Written by flow/scripts/views.tcl (make views) from $origin,"
  puts $out "# less its driving cells. That file gives the reason for each exception."
  puts $out "# Times in ps, loads in fF. Port delays count from the clock edge at the"
  puts $out "# block's clock port and hold the block's clock arrival at this corner."
  set resolved_lines 0
  foreach line [split $text \n] {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
          $line -> command value before pin after]} {
      if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock]} {
        error "views: no clock in $line"
      }
      if {[regexp { -clock_fall} $line] || [regexp { -min .* -max | -max .* -min } "$before$after "]} {
        error "views: line not understood: $line"
      }
      if {[regexp { -max( |$)} "$before$after"]} {
        set side max
      } elseif {[regexp { -min( |$)} "$before$after"]} {
        set side min
      } else {
        error "views: neither -min nor -max in $line"
      }
      if {![info exists ::arrival($pin,$clock)]} {
        set ::arrival($pin,$clock) [clock_arrival $pin $clock]
      }
      lassign $::arrival($pin,$clock) early late
      switch $command,$side {
        set_input_delay,max  { set value [expr {$value + $late}] }
        set_input_delay,min  { set value [expr {$value + $early}] }
        set_output_delay,max { set value [expr {$value - $early}] }
        set_output_delay,min { set value [expr {$value - $late}] }
      }
      set line [format "%s %.3f %s%s" $command $value $before $after]
      incr resolved_lines
    }
    if {[string first -reference_pin $line] >= 0} {
      error "views: reference pin left in $line"
    }
    puts $out $line
  }
  close $out

  foreach key [lsort [array names ::arrival]] {
    lassign [split $key ,] pin clock
    puts [format "views: %s reference %s early %.3f late %.3f ps" $clock $pin {*}$::arrival($key)]
  }
  puts "views: [file tail $resolved] $resolved_lines port delays resolved"
}

if {$view eq "resolve"} {
  set source_sdc $::env(FLOW_MODE_SDC)
  set ::clock_tree_built 1
  read_sdc $source_sdc

  set titles {
    func  "Functional mode constraints of iqe_top"
    shift "Scan shift mode constraints of iqe_top"
  }
  write_sdc -digits 6 $work_dir/${mode}_${corner}_referenced.sdc
  resolve_port_delays $work_dir/${mode}_${corner}_referenced.sdc $out_dir/iqe_${mode}_${corner}.sdc \
    "[dict get $titles $mode] at [string toupper $corner], routed block" $::env(FLOW_MODE_ORIGIN)
  write_port_slacks $work_dir/${mode}_${corner}_referenced.tsv
  exit 0
}

# ============================================================================
# Resolved constraints against the referenced ones
# ============================================================================

# The resolved file is read alone. Every input must keep its slack. An
# output may only lose the common clock path credit between its launching
# register and the reference register, which the resolved file cannot give.
read_sdc $out_dir/iqe_${mode}_${corner}.sdc
write_port_slacks $work_dir/${mode}_${corner}_resolved.tsv

proc read_port_slacks {file} {
  set in [open $file r]
  set table {}
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line \t] name direction setup hold
    dict set table $name [list $direction $setup $hold]
  }
  close $in
  return $table
}

set referenced [read_port_slacks $work_dir/${mode}_${corner}_referenced.tsv]
set resolved   [read_port_slacks $work_dir/${mode}_${corner}_resolved.tsv]
if {[lsort [dict keys $referenced]] ne [lsort [dict keys $resolved]]} {
  error "views: the two slack tables list different ports"
}
set compared 0
set faults 0
array set worst {input,max 0.0 input,min 0.0 output,max 0.0 output,min 0.0 clock,max 0.0 clock,min 0.0}
dict for {name row} $referenced {
  lassign $row direction setup hold
  lassign [dict get $resolved $name] - new_setup new_hold
  foreach side {max min} before [list $setup $hold] after [list $new_setup $new_hold] {
    if {$before eq "INF" || $after eq "INF"} {
      if {$before ne $after} {
        puts "views: FAIL $name $side slack $before referenced, $after resolved"
        incr faults
      }
      continue
    }
    incr compared
    set loss [expr {$before - $after}]
    if {$loss < -0.01 || ($direction eq "input" && $loss > 0.01)} {
      puts [format "views: FAIL %s %s slack %.3f referenced, %.3f resolved" $name $side $before $after]
      incr faults
    }
    set key $direction,$side
    if {$loss > $worst($key)} {
      set worst($key) $loss
    }
  }
}
puts [format "views: %s %s %d port slacks compared, %d faults; largest loss input %.3f/%.3f, output %.3f/%.3f, clock %.3f/%.3f ps (setup/hold)" \
  $mode $corner $compared $faults $worst(input,max) $worst(input,min) $worst(output,max) $worst(output,min) \
  $worst(clock,max) $worst(clock,min)]
if {$faults > 0 || $compared == 0} {
  error "views: resolved port delays of $mode at $corner do not time as the referenced ones"
}

# ============================================================================
# Timing model
# ============================================================================

if {$mode eq "func"} {
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  write_timing_model -library_name iqe_top_$corner -cell_name iqe_top $out_dir/iqe_$corner.lib
}
