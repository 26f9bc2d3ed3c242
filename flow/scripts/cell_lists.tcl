# ============================================================================
# cell_lists.tcl
# Cell lists of the set-up and their use
# ============================================================================
#
# Run by make kit-handoff as:
#   tclsh flow/scripts/cell_lists.tcl TECH_TCL NETLIST SLVT_MAX_PCT OUT_DIR

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh cell_lists.tcl TECH_TCL NETLIST SLVT_MAX_PCT OUT_DIR"
  exit 2
}
lassign $argv tech_tcl netlist slvt_limit out_dir

proc fail {message} {
  puts stderr "cell_lists: $message"
  exit 1
}

foreach input [list $tech_tcl $netlist] {
  if {![file isfile $input]} {
    fail "missing input $input"
  }
}
source $tech_tcl
file mkdir $out_dir

# ============================================================================
# Lists of the set-up
# ============================================================================

proc write_list {name cells} {
  if {![llength $cells]} {
    fail "the set-up gives no $name"
  }
  set out [open $::out_dir/$name.txt w]
  puts $out [join $cells \n]
  close $out
}

write_list dont_use       $dont_use_cells
write_list synth_dont_use $synth_dont_use_cells
write_list cts_buffers    $cts_buffers
write_list cts_inverters  $cts_inverters
write_list tie_cells      [list [lindex $tie_high 0] [lindex $tie_low 0]]
write_list tap_cells      [list $tap_cell]
write_list fill_cells     $fill_cells
write_list vt_order       $vt_order

# ---------------------------------------------------------------- platform don't-use
# The set-up starts from the platform's list. An entry that a list leaves
# out is reported, not hidden.
set config [file join $platform_dir config.mk]
if {![file isfile $config]} {
  fail "missing platform file $config"
}
set in [open $config r]
set platform_dont_use {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} {
    lappend platform_dont_use {*}$cells
  }
}
close $in
if {![llength $platform_dont_use]} {
  fail "$config sets no DONT_USE_CELLS"
}

# ============================================================================
# Use on the routed block
# ============================================================================

# Instances are counted from the final netlist by master, and by the names
# that the steps give: port_buffer_ at the ports, hold at hold repair and
# clkbuf in the clock trees. Registers, clock gates, tie, tap and fill cells
# go by their masters.
set in [open $netlist r]
set text [read $in]
close $in
array set masters {}
foreach {- master instance} [regexp -all -line -inline {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\?\S+)\s*\(} $text] {
  if {$master eq "module"} {
    continue
  }
  set group other
  if {[string match port_buffer_* $instance]} {
    set group port
  } elseif {[regexp {^hold[0-9]+$} $instance]} {
    set group hold
  } elseif {[string match clkbuf* $instance]} {
    set group clock
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set group register
  } elseif {[regexp {^ICG} $master]} {
    set group gate
  } elseif {[regexp {^TIE} $master]} {
    set group tie
  } elseif {[regexp {^TAPCELL} $master]} {
    set group tap
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    set group fill
  }
  incr masters($group,$master)
}
if {![array size masters]} {
  fail "$netlist holds no instances"
}

proc used {group} {
  set rows {}
  foreach key [lsort [array names ::masters $group,*]] {
    lappend rows [list [lindex [split $key ,] 1] $::masters($key)]
  }
  return $rows
}

# The share is taken of every instance but fill and decap, macros included,
# as make check-counts takes it.
set vt_count {}
set macros 0
set counted 0
foreach key [array names masters] {
  set master [lindex [split $key ,] 1]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> tag]} {
    dict incr vt_count $tag $masters($key)
  } elseif {$master in $macro_names} {
    incr macros $masters($key)
  } else {
    fail "$master in $netlist is neither a standard cell nor a macro"
  }
  incr counted $masters($key)
}
if {$counted == $macros} {
  fail "$netlist holds no standard cells"
}

set out [open $out_dir/use.txt w]
puts $out "# Cells in $netlist, counted by cell_lists.tcl (make kit-handoff)."
foreach {group title} {
  port  "port buffers"
  hold  "hold buffers"
  clock "clock tree cells"
  register "registers"
  gate  "clock gates"
  tie   "tie cells"
  tap   "tap cells"
  fill  "fill and decap cells"
} {
  puts $out "\n# $title"
  set rows [used $group]
  if {![llength $rows]} {
    fail "no $title found in $netlist"
  }
  foreach row $rows {
    puts $out [format "%-24s %6d" {*}$row]
  }
}
puts $out "\n# Vt share of the $counted instances, fill and decap excluded, macros included (SLVT bar $slvt_limit%)"
set vt_tags {LVT L RVT R SLVT SL}
foreach vt $vt_order {
  set tag [dict get $vt_tags $vt]
  set count [expr {[dict exists $vt_count $tag] ? [dict get $vt_count $tag] : 0}]
  puts $out [format "%-24s %6d %6.2f%%" $vt $count [expr {100.0 * $count / $counted}]]
}
puts $out [format "%-24s %6d %6.2f%%" macros $macros [expr {100.0 * $macros / $counted}]]
puts $out "\n# Platform don't-use entries and the lists that keep them"
foreach entry $platform_dont_use {
  set kept {}
  if {$entry in $synth_dont_use_cells} { lappend kept synthesis }
  if {$entry in $dont_use_cells} { lappend kept layout }
  puts $out [format "%-24s %s" $entry [expr {[llength $kept] ? [join $kept " and "] : "neither"}]]
}
close $out

puts "cell_lists: [llength $dont_use_cells] don't-use patterns, [llength $cts_buffers] clock buffers,\
  [llength $cts_inverters] clock inverters, $counted instances counted in [file tail $netlist]"
