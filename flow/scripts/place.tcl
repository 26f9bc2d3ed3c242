# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set grid_db    $::env(FLOW_GRID)
set sdc_files  $::env(FLOW_SDC)
set out_dir    $::env(FLOW_OUT)
set density    $::env(FLOW_PLACE_DENSITY)
source $::env(FLOW_TECH)
source $::env(FLOW_MARGINS)

set_thread_count $::env(FLOW_THREADS)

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
read_db $grid_db
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $rc_file
if {[info exists ::env(FLOW_ESTIMATE_HOOK)]} {
  source $::env(FLOW_ESTIMATE_HOOK)
}
set_dont_use $dont_use_cells

# ============================================================================
# First placement and scan chains
# ============================================================================

# The chains are ordered by where the flops land, so a quick wire-length
# placement comes first and the timed one starts from it.
global_placement -density $density -skip_io

source $script_dir/scan_stitch.tcl

# ============================================================================
# Timed placement
# ============================================================================

# The timed placement's own repair passes are not kept. On run grade950
# 753 of its 1,211 repair cells broke nothing when taken out at placement,
# and the repairs below add what the placed block needs.
global_placement -density $density -timing_driven -incremental -keep_resize_below_overflow 0

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin [place_setup_margin]

detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew}

set block [ord::get_db_block]
puts "place: scan_en drives [llength [[$block findNet scan_en] getITerms]] pins directly"

# ---------------------------------------------------------------- scan_en tree
# Later stages must be free to pad the tree for hold in shift.
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $out_dir/iqe.odb
write_def $out_dir/iqe.def
