# ============================================================================
# margins.tcl
# Setup margin of each stage above sign-off uncertainty
# ============================================================================
#
# Each margin is in ps and comes on top of the 35 ps setup uncertainty of
# the SDC. It shrinks as the stage's estimate of wires and clock improves.

# ---------------------------------------------------------------- margin table
#   stage       ps   reason
set margin_table {
    synthesis   90   {wires by fan-out, ideal clocks, no scan mux or hold buffers yet}
    floorplan   70   {macros and pins fixed, cell positions still unknown}
    place       45   {Steiner wires on unfitted RC, clock still ideal}
    cts         25   {propagated clock; estimated against extracted parasitics remains}
}

# ---------------------------------------------------------------- stage lookup
# Gives synthesis_setup_margin, floorplan_setup_margin and so on.
foreach {stage margin reason} $margin_table {
    proc ${stage}_setup_margin {} [list return $margin]
}
