# ============================================================================
# margins.tcl
# Margin of each stage above sign-off uncertainty
# ============================================================================
#
# Each margin is in ps and comes on top of the uncertainty of the SDC (35 ps
# for setup, 10 ps for hold). A setup margin shrinks as the stage's estimate
# of wires and clock improves. A hold margin is the slack that the stage's
# hold repair ends at, and covers the optimism of its estimate at FF
# against extraction, measured endpoint by endpoint (record of the hold
# recovery) and stage by stage (flow/margins_measured.txt).

# ---------------------------------------------------------------- margin table
#   stage       check  ps   reason
set margin_table {
    synthesis   setup  90   {wires by fan-out, ideal clocks, no scan mux or hold buffers yet; 3.2 ps under sign-off at 1,052 ps}
    floorplan   setup  70   {scan flops in, timed with ideal clocks and no wires, since no cell is placed, before any buffering; 21.0 ps under sign-off}
    place       setup  45   {Steiner wires on the placement values of the fitted RC table, clock still ideal; 25.2 ps over sign-off at 1,052 ps, 19.8 ps left}
    cts         setup  25   {propagated clock; estimated against extracted parasitics remains; 24.9 ps under sign-off}
    cts         hold   5    {placement wires; 4.4 ps optimistic against sign-off at FF at 1,052 ps where no later stage padded hold, 0.6 ps left}
    route       hold   0    {global-route wires, 1.4 ps optimistic at 1,052 ps where no later stage padded hold; the ECO stage pads what is under its margin on extraction}
    eco         hold   8    {extracted wires and port budgets read 1.2 ps optimistic against sign-off at 1,052 ps; the rest, 6.8 ps, is left for the top, where hold reads worse than in the block alone}
}

# ---------------------------------------------------------------- stage lookup
# Gives synthesis_setup_margin, cts_hold_margin and so on.
foreach {stage check margin reason} $margin_table {
    proc ${stage}_${check}_margin {} [list return $margin]
}
