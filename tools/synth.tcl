# ============================================================================
# synth.tcl
# gatesyn synthesis of iqe_top at the SS corner
# ============================================================================
#
# gatesyn tools/synth.tcl TECH_TCL OUT_DIR THREADS [DESIGN_JSON]

lassign $argv tech_tcl out_dir threads design_json
if {$design_json eq ""} { set design_json design.json }
source $tech_tcl
source flow/margins.tcl
file mkdir $out_dir/reports

set_thread_count $threads

# ---------------------------------------------------------------- sources
set in [open $design_json r]
set design_text [read $in]
close $in
if {![regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top]} { error "$design_json: no top" }
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_text]} { error "$design_json: no files" }
set rtl_files [regexp -all -inline {[^\s",]+} $file_text]
foreach rtl $rtl_files {
    if {![file isfile $rtl]} { error "$design_json names $rtl, which does not exist" }
}

# ---------------------------------------------------------------- libraries
# LVT comes first and sets the time unit. The fakeram views come last.
foreach lib $lib_files_ss {
    read_liberty $lib
}
set_dont_use $synth_dont_use_cells

# ---------------------------------------------------------------- register rules
# Keep every register of the RTL under its own name and polarity, so that
# equivalence and sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

read_rtl -top $top {*}$rtl_files

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff constraints/iqe_func.sdc
set_clock_uncertainty -setup [expr {35 + [synthesis_setup_margin]}] [all_clocks]

# An always-enabled clock gate would be dropped without this.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ---------------------------------------------------------------- build
synthesize -effort medium -stages $out_dir/stages

report_results                    > $out_dir/reports/results.rpt
report_cell_usage -flat           > $out_dir/reports/cells.rpt
report_design_area                > $out_dir/reports/area.rpt
report_estimate -path_count 4     > $out_dir/reports/estimate.rpt
report_checks -path_count 50      > $out_dir/reports/paths.rpt
report_checks -path_count 200 -format end > $out_dir/reports/endpoints.rpt
report_worst_slack -max           > $out_dir/reports/worst_slack.rpt
report_check_types                > $out_dir/reports/electrical.rpt
report_self_check                 > $out_dir/reports/self_check.rpt

write_netlist $out_dir/iqe.v
