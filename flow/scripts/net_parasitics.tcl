# ============================================================================
# net_parasitics.tcl
# OpenRCX resistance and capacitance of each routed net
# ============================================================================

set def_file $::env(FLOW_DEF)
set out_file $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
  puts "net_parasitics: FAILED $message"
  exit 1
}

if {![file isfile $def_file] || [file size $def_file] == 0} {
  fail "no routed DEF at $def_file"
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
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cut resistance
# The extraction rules hold no via resistance and the technology LEF gives
# none, so the cuts take the kit's values from the platform's setRC.tcl, as
# sign-off does. The fitted table must not feed back into its own fit.
set in [open $platform_dir/setRC.tcl r]
set cut_count 0
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cut_count
  }
}
close $in
if {$cut_count == 0} {
  fail "setRC.tcl gives no via resistance"
}

# ============================================================================
# Extraction
# ============================================================================

# This script runs in OpenROAD on the DEF, as sign-off's extraction does. The
# layout tool's own extractor is another engine and refuses a layout with
# shorts or opens, which the routed block still has.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  write_spef $::env(FLOW_SPEF)
}

# ============================================================================
# Net table
# ============================================================================

set out [open $out_file w]
puts $out [join {net use resistance_ohm ground_ff coupling_ff} \t]
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  puts $out [join [list [$net getName] [string tolower [$net getSigType]] \
    [format %.4f [$net getTotalResistance]] [format %.6f [$net getTotalCapacitance]] \
    [format %.6f [$net getTotalCouplingCap]]] \t]
  incr written
}

# The closing line lets a reader tell a whole table from a cut one.
puts $out "# end $written nets"
close $out

if {$written == 0} {
  fail "no routed net in $def_file"
}
puts "net_parasitics: $written routed nets from $def_file"
