# ============================================================================
# clock_report.tcl
# Clock insertion delay, skew and port register arrivals
# ============================================================================

set final_def $::env(FLOW_DEF)
set spef_file $::env(FLOW_SPEF)
set sdc_func  $::env(FLOW_SDC)
set out_file  $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "clock_report: FAILED $message"
  exit 1
}

foreach path [list $final_def $spef_file $sdc_func] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# ============================================================================
# Design
# ============================================================================

# Functional mode at the slow corner, with the block's own extraction
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files_ss {
  read_liberty $lib
}
read_def $final_def

set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $spef_file

# ============================================================================
# Arrivals
# ============================================================================

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {$sum / [llength $values]}]]
}

# Clock pin of the register that a data pin belongs to
proc register_clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# Port registers by interface: the first registers after each input and the
# last registers before each output, found through the logic between.
proc port_registers {prefix clock} {
  set clock_pins {}
  set inputs  [get_ports -quiet ${prefix}* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set clock_pin [register_clock_pin $pin]
      if {$clock_pin ne ""} {
        lappend clock_pins $clock_pin
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  set clocked {}
  foreach pin [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]] {
    set object [get_pins $pin]
    if {$clock in [lmap domain [get_property $object clocks] {get_name $domain}]} {
      lappend clocked $object
    }
  }
  return $clocked
}

# ============================================================================
# Report
# ============================================================================

set out [open $out_file w]
puts $out "kind\tclock\tgroup\tregisters\tmin_ps\tmax_ps\tmean_ps\tspread_ps"

foreach clock {clk ring_clk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $pins] == 0} {
    fail "no register is clocked by $clock"
  }
  lassign [spread [lmap pin $pins {arrival $pin}]] count low high mean
  puts $out [format "tree\t%s\tall\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $count $low $high $mean [expr {$high - $low}]]
  puts [format "clock_report: %-8s %6d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $clock $count $low $high $mean [expr {$high - $low}]]
}

# The ring interface is clocked by ring_clk and every other one by clk
foreach {prefix clock} {axi_ clk xlt_ clk ring_ ring_clk} {
  set pins [port_registers $prefix $clock]
  if {[llength $pins] == 0} {
    fail "no port register of the $prefix interface on $clock"
  }
  lassign [spread [lmap pin $pins {arrival $pin}]] count low high mean
  puts $out [format "ports\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock $prefix $count $low $high $mean [expr {$high - $low}]]
  puts [format "clock_report: %-8s %-5s port registers %4d, arrivals %.1f to %.1f ps, spread %.1f ps" \
    $clock $prefix $count $low $high [expr {$high - $low}]]
}
close $out
puts "clock_report: wrote $out_file"
