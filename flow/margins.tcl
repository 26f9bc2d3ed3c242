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
    synthesis   setup  90   {wires by fan-out, ideal clocks, no scan mux or hold buffers yet}
    floorplan   setup  70   {scan flops in, timed with ideal clocks and no wires, since no cell is placed, before any buffering}
    place       setup  45   {Steiner wires on the placement values of the fitted RC table, clock still ideal}
    cts         setup  25   {propagated clock; estimated against extracted parasitics remains}
    cts         hold   5    {placement wires; 99% of endpoints within 30 ps of a miss read under 4.4 ps optimistic}
    route       hold   0    {global-route wires, within 4.1 ps of extraction at 99% of endpoints; the ECO stage pads what still misses}
    eco         hold   8    {extracted wires and port budgets read 2.6 ps optimistic against sign-off; about 5 ps left for the top, where hold reads worse than in the block alone}
}

# ---------------------------------------------------------------- stage lookup
# Gives synthesis_setup_margin, cts_hold_margin and so on.
foreach {stage check margin reason} $margin_table {
    proc ${stage}_${check}_margin {} [list return $margin]
}
