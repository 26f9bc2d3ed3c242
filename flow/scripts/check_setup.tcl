# ============================================================================
# check_setup.tcl
# Constraint, macro and supply checks of one mode
# ============================================================================
#
# Settings come from the environment: CHECK_TECH (tech.tcl), CHECK_STAGE
# (synth or place), CHECK_MODE, CHECK_SDC, CHECK_NETLIST for synth and
# CHECK_DEF for place. Any finding ends the run with exit code 1.

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
source $::env(CHECK_TECH)

set failures {}

proc finding {text} {
    lappend ::failures $text
    puts "FINDING: $text"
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

switch $stage {
    synth {
        read_verilog $::env(CHECK_NETLIST)
        link_design iqe_top
    }
    place {
        read_def $::env(CHECK_DEF)
    }
    default {
        puts "check_setup: unknown stage $stage"
        exit 2
    }
}

# ============================================================================
# Constraints
# ============================================================================

# Every query of the SDC must find something. The query commands are
# wrapped while it is read, and each empty answer is kept.
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {![llength $found]} { lappend ::empty_queries "QUERY $args" }
        return $found
    }]
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    finding "SDC stopped: $message"
}

foreach query $queries {
    rename ::$query ""
    rename ::checked_$query ::$query
}
foreach query $empty_queries {
    finding "SDC query matches nothing: $query"
}

source $rc_file
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}

# ---------------------------------------------------------------- timing set-up
with_output_to_variable setup_text { check_setup -verbose }
foreach line [split $setup_text \n] {
    if {[string trim $line] ne ""} { finding "check_setup: [string trim $line]" }
}

with_output_to_variable open_text { report_checks -unconstrained -format end -group_path_count 5 }
if {[string trim $open_text] eq ""} { finding "report_checks -unconstrained printed nothing" }
foreach line [split $open_text \n] {
    if {[string match -nocase *unconstrained* $line]} { finding "unconstrained path: [string trim $line]" }
}

# ============================================================================
# Layout
# ============================================================================

if {$stage eq "place"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]

    # ---------------------------------------------------------------- macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {![llength $macros]} { finding "no macro in the layout" }

    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} { finding "macro $name is $status, not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            finding "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} { finding "macro $name is off the manufacturing grid" }
        set master [$inst getMaster]
        set orient [$inst getOrient]
        set needs {R0 {} MX X MY Y R180 {X Y} R90 R90 R270 R90 MXR90 {X R90} MYR90 {Y R90}}
        foreach symmetry [dict get $needs $orient] {
            if {![$master getSymmetry$symmetry]} { finding "macro $name is $orient, which its LEF symmetry does not allow" }
        }
    }

    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }

    # ---------------------------------------------------------------- supply pins
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
                if {$unconnected <= 20} { finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$unconnected > 20} { finding "[expr {$unconnected - 20}] more supply pins unconnected" }
} else {
    puts "check_setup: macro placement and supply pins are judged from placement on"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "check_setup: $stage $mode FAIL ([llength $failures] findings)"
    exit 1
}
puts "check_setup: $stage $mode PASS"
exit 0
