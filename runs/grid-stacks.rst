.. ============================================================================
.. grid-stacks.rst
.. Supply grid via stacks and the first passing sign-off
.. ============================================================================

=================================
Grid via stacks and sign-off pass
=================================

1 Runs
======

Three layouts of the same RTL and placement settings were taken to GDS and
through a whole sign-off run each. They differ only in the supply grid's
core straps and stacks, the fitted RC table and the port buffers.

=============== ========= ================================ =====================
Run             Commit    Grid and flow change              Whole sign-off run
=============== ========= ================================ =====================
first-pass      ea8fe72   M9 0.8 um every 5.4 um            drc fails (M7.W.2,
                                                            M6.W.2)
strap-0.6       088d390   M9 0.6 um every 4.05 um, M8       drc fails (M5.W.3),
                          macro straps 0.6 um, fitted RC    electrical fails
grid-stacks     5a343c1   four cut columns in the rail      SIGNOFF PASS
                          stacks, port buffers fixed        (on 26aa96f)
=============== ========= ================================ =====================

2 Cause and fix
===============

Every stack from the M2 rails to the M9 straps leaves a pad on M3 to M7 as
wide as its via array. Under 0.8 um straps the M7 pads were 0.716 um wide,
over the 0.64 um maximum (M7.W.2), and the M5-to-M8 stacks under 1.0 um macro
straps left 0.966 um M6 pads (M6.W.2). At 0.6 um the M5 pads came out at
exactly 0.48 um, an even multiple of the M5 minimum width, which M5.W.3
forbids. The pad widths were read from the floorplan DEF for strap widths
from 0.40 to 0.62 um and for four and three cut columns. Four columns give
pads of 0.366 um (M5), 0.370 um (M3), 0.374 um (M7), 0.388 um (M4) and
0.396 um (M6), none of them on a forbidden width.

The same whole run failed port_buffers on xlt_fill_valid. Timing repair after
the clock tree had removed its port buffer. The port buffers are now set
do-not-touch when they are placed. The narrower pads also left more room to
the router: 63 global-route edges over the adjusted capacity after repair,
against 310.

3 Sign-off
==========

Lines from the whole run on the grid-stacks layout (commit 26aa96f, which
only empties the list of open items, out folder signoff_full, with
--record)::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  drc          3 of 3 items passed, 618 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
            note: 74489 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 725 s
    figures: ... setup_slack_ns=0.061151 hold_slack_ns=0.00875 ...
    SIGNOFF PASS iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst static drop in that run was 1.15% on VDD and 1.03% on VSS (ir
logs), against the 3% limit.

4 Own checks on the same layout
===============================

=================== ========================================================
Check               Result
=================== ========================================================
check-slack         1,933 of 2,000 endpoints (96.7%) within 60 ps, pass
check-counts        SLVT 0.29% of 39,425 cells, utilization 58.94%, pass
check-wirecap       fails on every layer from M2 to M7 (medians +1.0% to
                    +17.7%, 40.6% to 77.2% of nets within 15%)
scan-shift-final    all nine chains of the routed netlist flushed, pass
four-state          every control output known on 431 core edges, pass
=================== ========================================================

5 Not checked
=============

The design rule deck ran on 50 of 247 windows, as the sign-off command
draws them. The flow's own final timing reads hold misses of 18.7 ps (SS)
and 15.1 ps (FF), where sign-off reads +8.75 ps. The cause of that
difference was not found.
