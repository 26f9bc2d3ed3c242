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

# ---------------------------------------------------------------- hold margin table
# Hold margins in ps, on top of the 10 ps hold uncertainty of the SDC, at
# the steps that repair hold. Each covers the optimism of the step's
# estimate at the fast corner against extraction, measured endpoint by
# endpoint (flow/margins_measured.txt). The ECO stage times the extracted
# layout, as sign-off does, and pads only what misses there.
#   stage       ps   reason
set hold_margin_table {
    cts         5    {placement wires and M5 clock wires; 99% of endpoints within 30 ps of a miss read under 4.4 ps optimistic}
    route       0    {global-route wires, within 4.1 ps of extraction at 99% of endpoints; the ECO stage pads what still misses}
    eco         8    {extracted wires and port budgets read 2.6 ps optimistic against sign-off; 5 ps left in hand for the top, where hold reads worse than in the block alone}
}

# Gives cts_hold_margin, route_hold_margin and eco_hold_margin.
foreach {stage margin reason} $hold_margin_table {
    proc ${stage}_hold_margin {} [list return $margin]
}
