# ============================================================================
# eqcheck_job.tcl
# Builds and runs an eqcheck job against the RTL
# ============================================================================
#
# tclsh tools/eqcheck_job.tcl TECH_TCL NETLIST REFERENCE WORK_DIR THREADS [DESIGN_JSON]
#
# REFERENCE is either synthesis's stages folder, and NETLIST is then proved
# against the RTL with those hints, or the synthesized netlist (a .v file),
# and NETLIST is then proved against it register by register. The placed
# netlist takes the second way: with the first proof it makes a chain from
# the RTL, and a search without hints found no relation at six slots.

lassign $argv tech_tcl netlist reference work_dir threads design_json
set against_netlist [string match *.v $reference]
set stages_dir [expr {$against_netlist ? "-" : $reference}]
if {$design_json eq ""} { set design_json design.json }
source $tech_tcl

proc fail {message} {
    puts stderr "eqcheck_job: $message"
    exit 1
}

# eqcheck refuses paths through links and inputs in its own folder.
file mkdir [file dirname $work_dir]
set work_dir [exec readlink -f [file dirname $work_dir]]/[file tail $work_dir]
file delete -force $work_dir
file mkdir $work_dir/in

# ---------------------------------------------------------------- sources
set in [open $design_json r]
set design_text [read $in]
close $in
regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_text
set rtl_files [lmap rtl [regexp -all -inline {[^\s",]+} $file_text] {file normalize $rtl}]

set lib_words {}
foreach lib $lib_files_ss { lappend lib_words --lib $lib }

# ---------------------------------------------------------------- scan outputs
# Scan outputs are tied low in the RTL and stitched in the layout, so they
# are compared on neither side.
proc drop_scan_out {netlist copy} {
    set in [open $netlist r]
    set text [read $in]
    close $in
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    regsub {,\s*scan_out\M} $header "" header
    set text $header[string range $text [expr {$header_end + 1}] end]
    if {[regsub {\n(\s*)output(\s+\[8:0\]\s+scan_out\s*;)} $text "\n\\1wire\\2" text] != 1} {
        fail "$netlist declares no output scan_out\[8:0\]"
    }
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
}

# ---------------------------------------------------------------- reference
if {$against_netlist} {
    drop_scan_out $reference $work_dir/in/ref.v
} elseif {[catch {exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out \
        --findings $work_dir/in/ref.findings --threads $threads \
        -o $work_dir/in/ref.v {*}$rtl_files 2>@1} output]} {
    puts $output
    fail "gatesyn ref failed"
}

# ---------------------------------------------------------------- candidate
drop_scan_out $netlist $work_dir/in/net.v

if {$stages_dir ne "-"} {
    file copy $stages_dir $work_dir/in/stages
}

# ---------------------------------------------------------------- job
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
if {$against_netlist} {
    puts $job "  - 'in/ref.v'"
    puts $job "  - 'in/net.v'"
} else {
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $lib_files_ss {string cat ' $lib '}] {, }]\]"
if {$against_netlist} {
    puts $job "registers: paired"
} else {
    puts $job "mode: replace"
    puts $job "golden_x: free"
    puts $job "coarse_cells: true"
}
puts $job "clock: \['clk', 'ring_clk'\]"
# Two clocks: glitch and crossing rules cannot be checked, only logic.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL*', 'FILLER*', 'DECAP*'\]"
if {$stages_dir ne "-"} { puts $job "hints: \['in/stages'\]" }
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# ---------------------------------------------------------------- run
cd $work_dir
set status [catch {exec eqcheck --config job.yaml 2>@1} output options]
puts $output
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    fail "eqcheck ended with exit code $code; only 0 is a pass"
}
puts "eqcheck_job: equivalent"
