# ============================================================================
# grid.tcl
# Supply straps, rail stacks and macro grids
# ============================================================================

set floor_db   $::env(FLOW_FLOORPLAN)
set out_dir    $::env(FLOW_OUT)
source $::env(FLOW_TECH)

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------- grid settings
# The grid halo stays under half the gap between macros (0.48 um in the
# floorplan), or neighbouring grids trim each other's end straps.
set grid_halo 0.2

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $floor_db

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M2 and M8 both run east-west, and pdngen finds no stack from a rail that an
# M8 strap lies over, so the rails climb straight to the M9 straps and M8 is
# kept to the macros, where there are no rails. The thin rails carry most of
# the drop, so the M9 straps are narrow and close. Each stack leaves a pad
# on every layer from M3 to M7 as wide as its via array. The rules allow at
# most 0.48 um across an M4 or M5 wire and 0.64 um across M6 and M7, and no
# M5 width that is an even multiple of its minimum (48 nm steps). Under 0.8
# um straps the pads were 0.716 um on M7 (M7.W.2 at sign-off), and under
# 0.6 um straps exactly 0.48 um on M5 (M5.W.3). Four columns of cuts give
# pads of 0.37 to 0.40 um on every layer. The pitch fell from 5.4 to 4.05 um
# with the strap width, which kept the metal share (15%).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.6 -pitch 4.05 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# ============================================================================
# Macro grids
# ============================================================================

# The fakeram supply pins run along the macro's width on M4. M5 straps cross
# them, and M8 straps over each macro join the M5 straps to the M9 straps.
# The M5 to M8 stacks leave M6 pads as tall as the M8 strap is wide, so the
# M8 straps are 0.6 um wide (1.0 um gave 0.966 um M6 pads, M6.W.2).
define_pdn_grid -name sram -macro -cells {fakeram.*} -orient {R0 MY} -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid sram -layer M8 -width 0.6 -pitch 5.4 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Build and check
# ============================================================================

pdngen -failed_via_report $out_dir/failed_vias.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set block  [ord::get_db_block]
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    incr straps [llength [$swire getWires]]
  }
}
puts "grid: $straps special wire shapes and vias on VDD and VSS"

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $out_dir/iqe.odb
write_def $out_dir/iqe.def
