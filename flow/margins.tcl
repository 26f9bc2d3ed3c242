# ============================================================================
# margins.tcl
# Margin of each stage above sign-off uncertainty
# ============================================================================
#
# Each margin is in ps and comes on top of the uncertainty of the SDC (35 ps
# for setup). It shrinks as the stage's estimate of wires and clock improves.

# ---------------------------------------------------------------- margin table
#   stage       check  ps   reason
set margin_table {
    synthesis   setup  90   {wires by fan-out, ideal clocks, no scan mux or hold buffers yet}
    floorplan   setup  70   {scan flops in, timed with ideal clocks and no wires, since no cell is placed, before any buffering}
    place       setup  45   {Steiner wires on the placement values of the fitted RC table, clock still ideal}
    cts         setup  25   {propagated clock; estimated against extracted parasitics remains}
}

# ---------------------------------------------------------------- stage lookup
# Gives synthesis_setup_margin, floorplan_setup_margin and so on.
foreach {stage check margin reason} $margin_table {
    proc ${stage}_${check}_margin {} [list return $margin]
}
