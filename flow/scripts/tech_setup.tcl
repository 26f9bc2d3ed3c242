# ============================================================================
# tech_setup.tcl
# Generates build/tech from the installed ASAP7 kit
# ============================================================================
#
# Run by make as: tclsh flow/scripts/tech_setup.tcl OUTPUT_DIR
#
# build/tech/tech.tcl sets these variables (paths are absolute):
#
#   tech_dir             the generated folder
#   platform_dir         the kit's platform folder
#   vt_order             LVT RVT SLVT; the first gives flops and clock cells
#   tech_lef             technology LEF
#   cell_lefs            standard-cell LEFs in vt_order
#   macro_names          fakeram masters used by the design
#   macro_lefs           their LEFs
#   macro_libs           their Liberty (one typical view each)
#   lib_files_ss         SS standard cells in vt_order, macro_libs last
#   lib_files_tt         TT, as above
#   lib_files_ff         FF, as above
#   dont_use_cells       patterns that no step may add to the netlist
#   synth_dont_use_cells dont_use_cells plus scan flops and flops off the
#                        first Vt, for synthesis
#   cts_buffers          clock-tree buffers, x4 drive and up, first Vt
#   cts_inverters        clock-tree inverters, x4 drive and up, first Vt
#   hold_delay_cells     delay cells barred from every step but hold repair
#   tie_high, tie_low    {cell pin}
#   site                 core placement site
#   tap_cell             well tap
#   fill_cells           fillers and decaps, first Vt
#   tracks_tcl           the platform's track set-up
#   routing_layers       every routing layer of the technology LEF
#   layer_directions     {layer direction ..}
#   signal_layers        M1 to M7; M1 only inside cells and at pins
#   min_routing_layer    lowest layer for routed signals
#   max_routing_layer    highest layer for routed signals
#   min_clock_layer      lowest layer for clock wires
#   grid_layers          M8 M9, supply grid only
#   rc_file              build/tech/rc.tcl, set_layer_rc and set_wire_rc lines
#   layer_rc             {layer resistance capacitance ..} per um, kit units
#   via_resistance       {via resistance ..}
#   signal_wire_rc       {resistance capacitance}
#   clock_wire_rc        {resistance capacitance}
#   layer_crowding       {layer lone crowded ..}, empty when the table has none
#   rc_fitted            0 while the values are the platform's own

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh tech_setup.tcl OUTPUT_DIR"
    exit 2
}

# ---------------------------------------------------------------- inputs
if {![info exists env(FLOW_HOME)]} {
    puts stderr "tech_setup: FLOW_HOME is not set"
    exit 1
}
set platform_dir [file normalize $env(FLOW_HOME)/platforms/asap7]
set lib_source   $platform_dir/lib/NLDM
set lef_source   $platform_dir/lef
set tech_dir     [file normalize [lindex $argv 0]]

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} { fail "missing kit file $path" }
    return $path
}

file delete -force $tech_dir
file mkdir $tech_dir/lib

# ---------------------------------------------------------------- Liberty
# Library groups and release dates as the platform names them.
set vt_order  {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set lib_groups {
    AO      211120  lib.gz
    INVBUF  220122  lib.gz
    OA      211120  lib.gz
    SEQ     220123  lib
    SIMPLE  211120  lib.gz
}
set macro_names {fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46}

proc copy_liberty {source target} {
    set in [open $source rb]
    if {[string match *.gz $source]} { zlib push gunzip $in }
    set text [read $in]
    close $in
    set out [open $target wb]
    puts -nonewline $out $text
    close $out
}

set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
    set lib $tech_dir/lib/$macro.lib
    copy_liberty [need_file $lib_source/$macro.lib] $lib
    lappend macro_libs $lib
    lappend macro_lefs [need_file $lef_source/$macro.lef]
}

foreach corner {SS TT FF} {
    set files {}
    foreach vt $vt_order {
        foreach {group date ext} $lib_groups {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
            set target $tech_dir/lib/$name.lib
            copy_liberty [need_file $lib_source/$name.$ext] $target
            lappend files $target
        }
    }
    set lib_files_[string tolower $corner] [concat $files $macro_libs]
}

# Cell names of the SS libraries, for pattern checks below
set cell_names {}
foreach lib $lib_files_ss {
    set in [open $lib r]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { lappend cell_names $name }
    }
    close $in
}
set cell_names [lsort -unique $cell_names]

proc matching_cells {pattern} {
    global cell_names
    return [lsearch -all -inline -glob $cell_names $pattern]
}

# ---------------------------------------------------------------- LEF
set tech_lef [need_file $lef_source/asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vt_order {
    set tag [dict get $vt_suffix $vt]
    lappend cell_lefs [need_file $lef_source/asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

set routing_layers {}
set layer_directions {}
set layer ""
set in [open $tech_lef r]
while {[gets $in line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING} $line]} {
        lappend routing_layers $layer
    } elseif {$layer ne "" && $layer eq [lindex $routing_layers end] && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
        lappend layer_directions $layer $direction
        set layer ""
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    }
}
close $in
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $routing_layers} { fail "technology LEF has no routing layer $layer" }
}

# ---------------------------------------------------------------- don't use
# Start from the platform's own list and only add to it. Its SDF* entry is
# kept for synthesis alone below, so that repair may still size the scan
# flops that the floorplan swap puts in.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    ICG*
}

# DFFHQx4 has a Q output and no scan twin, so the flop swap could not
# replace it. Every other rising flop maps to DFFHQNx1 to x3 and then to SDFH.
lappend dont_use_cells DFFHQx4*

# The design has rising-edge registers only. Falling flops would split the
# scan chains by edge, and the set-reset flop has no scan twin.
lappend dont_use_cells DFFLQ* DFFASRHQN*

# No latches. Chains stay inside one clock, so no lockup latch is needed.
lappend dont_use_cells DHL* DLL*

# The RTL instantiates its own clock gates, which stay. ICG* only stops the
# tools from adding more. Synthesis must not map to scan flops either,
# because the swap after the floorplan owns them.
set synth_dont_use_cells [concat $dont_use_cells SDF*]

# Synthesis mixes every Vt it is given. Flops stay on the first Vt, as the
# clock tree does, so that clock-to-output and hold are alike at every sink.
foreach vt [lrange $vt_order 1 end] {
    lappend synth_dont_use_cells DFFHQNx*_ASAP7_75t_[dict get $vt_suffix $vt]
}

foreach pattern $synth_dont_use_cells {
    if {![llength [matching_cells $pattern]]} { fail "don't-use pattern $pattern matches no cell" }
}

# ---------------------------------------------------------------- hold delay cells
# Hold repair alone may take the delay cells, which the platform's list bars
# with the other weak *xp* cells. At FF an HB4xp67 gives 35 ps, twice the
# delay of a BUFx2 for each um2.
set hold_delay_cells [matching_cells HB*xp67_ASAP7_75t_R]
if {[llength $hold_delay_cells] != 4} { fail "expected four HB*xp67 delay cells, found $hold_delay_cells" }

# ---------------------------------------------------------------- clock tree
set first_tag [dict get $vt_suffix [lindex $vt_order 0]]

proc drive_of {cell} {
    if {![regexp {x(\d+)(p(\d+))?} $cell -> whole dot fraction]} { return 0 }
    if {$fraction eq ""} { return $whole }
    return [expr {$whole + double("0.$fraction")}]
}

set cts_buffers {}
set cts_inverters {}
foreach cell [matching_cells *_ASAP7_75t_$first_tag] {
    if {[drive_of $cell] < 4} continue
    if {[regexp {^BUFx} $cell]} { lappend cts_buffers $cell }
    if {[regexp {^(INVx|CKINVDCx)} $cell]} { lappend cts_inverters $cell }
}
set cts_buffers   [lsort -command {apply {{a b} {expr {[drive_of $a] < [drive_of $b] ? -1 : 1}}}} $cts_buffers]
set cts_inverters [lsort -command {apply {{a b} {expr {[drive_of $a] < [drive_of $b] ? -1 : 1}}}} $cts_inverters]
if {![llength $cts_buffers] || ![llength $cts_inverters]} { fail "no clock-tree cells found" }

# ---------------------------------------------------------------- physical cells
set tie_high [list TIEHIx1_ASAP7_75t_$first_tag H]
set tie_low  [list TIELOx1_ASAP7_75t_$first_tag L]
set site     asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$first_tag
set fill_cells {}
foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$first_tag
}

set in [open [lindex $cell_lefs 0] r]
set cell_lef_text [read $in]
close $in
foreach cell [concat [lindex $tie_high 0] [lindex $tie_low 0] $tap_cell $fill_cells] {
    if {![regexp "\nMACRO $cell\n" $cell_lef_text]} { fail "cell LEF has no $cell" }
}

# ---------------------------------------------------------------- parasitics
# flow/rc_fitted.tcl, written by make rc-fit from extraction of the routed
# block, takes the place of the platform's estimate values while it exists.
set platform_rc [need_file $platform_dir/setRC.tcl]
set fitted_rc   [file normalize [file join [file dirname [info script]] .. rc_fitted.tcl]]
if {[file isfile $fitted_rc]} {
    set rc_source $fitted_rc
    set rc_fitted 1
} else {
    set rc_source $platform_rc
    set rc_fitted 0
}
set rc_name [file tail $rc_source]
set in [open $rc_source r]
set rc_text [read $in]
close $in
set layer_rc {}
set via_resistance {}
set layer_crowding {}
foreach line [split $rc_text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        lappend layer_rc $layer $r $c
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
        lappend via_resistance $via $r
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
        set signal_wire_rc [list $r $c]
    } elseif {[regexp {^\s*set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
        set clock_wire_rc [list $r $c]
    } elseif {[regexp {^\s*set\s+layer_crowding\s+\{([^\}]*)\}\s*$} $line -> factors]} {
        set layer_crowding $factors
    } elseif {[regexp {^\s*(set_|[^#\s])} $line]} {
        fail "$rc_name: line not understood: $line"
    }
}
set rc_layers [lmap {layer r c} $layer_rc {set layer}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $rc_layers} { fail "$rc_name gives no values for $layer" }
}
if {![info exists signal_wire_rc] || ![info exists clock_wire_rc]} { fail "$rc_name gives no wire values" }
if {[llength $layer_crowding] % 3 != 0} { fail "$rc_name: layer_crowding is not in threes" }
foreach {layer lone crowded} $layer_crowding {
    if {$layer ni $rc_layers || ![string is double -strict $lone] || ![string is double -strict $crowded]} {
        fail "$rc_name: layer_crowding entry not understood: $layer $lone $crowded"
    }
}

set rc_file $tech_dir/rc.tcl
set out [open $rc_file w]
if {$rc_fitted} {
    puts $out "# Values fitted to extraction of this block, from $rc_source."
} else {
    puts $out "# Platform estimate values, not yet fitted to extraction of this block."
}
puts $out "# Units: kilohm and fF per um, as the kit's Liberty."
foreach {layer r c} $layer_rc {
    puts $out [format "set_layer_rc -layer %-3s -resistance %-12s -capacitance %s" $layer $r $c]
}
foreach {via r} $via_resistance {
    puts $out [format "set_layer_rc -via   %-3s -resistance %s" $via $r]
}
puts $out [format "set_wire_rc -signal -resistance %-12s -capacitance %s" {*}$signal_wire_rc]
puts $out [format "set_wire_rc -clock  -resistance %-12s -capacitance %s" {*}$clock_wire_rc]
if {[llength $layer_crowding] > 0} {
    puts $out "# Lone and crowded factors of each layer's capacitance, which the estimate hook applies."
    puts $out "set layer_crowding {$layer_crowding}"
}
close $out

# ---------------------------------------------------------------- tech.tcl
# Routing follows the platform (M2 to M7, clocks from M4) under the limit's
# top layer M7. M8 and M9 are kept for the grid.
set signal_layers     {M1 M2 M3 M4 M5 M6 M7}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4
set grid_layers       {M8 M9}
set tracks_tcl        [need_file $platform_dir/openRoad/make_tracks.tcl]

set exported {
    tech_dir platform_dir vt_order tech_lef cell_lefs macro_names macro_lefs macro_libs
    lib_files_ss lib_files_tt lib_files_ff dont_use_cells synth_dont_use_cells
    cts_buffers cts_inverters hold_delay_cells tie_high tie_low site tap_cell fill_cells tracks_tcl
    routing_layers layer_directions signal_layers min_routing_layer max_routing_layer
    min_clock_layer grid_layers rc_file layer_rc via_resistance signal_wire_rc
    clock_wire_rc layer_crowding rc_fitted
}

set out [open $tech_dir/tech.tcl w]
puts $out "# Generated from $platform_dir; do not edit."
foreach name $exported {
    puts $out [format "set %-20s %s" $name [list [set $name]]]
}
close $out

puts "tech_setup: [llength $lib_files_ss] libraries a corner, [llength $cell_names] cells,\
      [llength $cts_buffers] clock buffers, [llength $cts_inverters] clock inverters, RC from $rc_name"
