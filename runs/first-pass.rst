.. ============================================================================
.. first-pass.rst
.. First routed pass and whole sign-off run
.. ============================================================================

======================
First routed pass
======================

1 Runs
======

The placed design at six slots was taken through the clock tree, routing,
fill and the GDS merge, first with the walk cache turned R270 (run
first-pass-turned, commit 2e37ea5) and then with it flipped MY (run
first-pass, the commit that carries this record). The figures are from the
stage logs and, for first-pass-turned, from a whole sign-off run on its GDS.

==================== ================== ==================
Figure               first-pass-turned  first-pass
==================== ================== ==================
CTS setup, SS func   +57.4 ps           +42.3 ps
CTS hold, SS func    +24.9 ps           +21.1 ps
Router violations    13,078             0
Final setup, SS      not extracted      +130.2 ps
Final hold, SS / FF  not extracted      -22.2 / -16.0 ps
==================== ================== ==================

2 Cause
=======

The router stopped after four rounds with 13,078 violations, 12,351 of them
on M4, and named the walk cache as the cause. Turned R270, the fakeram M4
pins lay side by side at the M4 pitch along the north edge, so each pin
could only be reached by a V4 cut next to its neighbour's. The router
reported 750 nets for one track at y = 34.5 um. Flipped MY with its pins on
the east edge, the macro is reached along M4 tracks as the tag macros are,
and the route closed with no violation.

3 Whole sign-off run on first-pass-turned
=========================================

Lines from that run (out folder signoff_full, 20 checks passed)::

    FAIL  lvs          5 of 7 items passed
    FAIL  routing      3 of 27 items passed
    FAIL  drc          3 of 12 items passed
            fail rule/M6.W.2: 75 of 'Max. vertical width of M6 : 640nm'
            fail rule/M7.W.2: 2867 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V4.S.1-2-3: 416 of 'Min. spacing between V4 : 33nm'
    FAIL  parasitics   0 of 3 items passed
    FAIL  bench        13 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  crossings    8 of 8 items passed
    SIGNOFF FAIL iqe (not signed off): 20 passed; failed: bench, coverage,
      mutants, gatesim, routing, drc, lvs, parasitics, record

The V4, shorts, opens and parasitics failures sit at the turned walk cache.
The M6 and M7 width failures lie on the supply grid and are not explained
yet. The bench, coverage, mutants and gatesim failures all come from the
AXI stress run, which is listed in tb/pending.

4 Not yet run
=============

The whole sign-off run on first-pass had not ended when this record was
written. Hold at the final stage misses by 22 ps (SS) and 16 ps (FF) after
extraction, and no ECO stage exists yet. The views, the RC fit and the
correlation scripts have not run on this layout.

5 Whole sign-off run on first-pass
==================================

A second whole run (out folder signoff_full2, with --record) on the flipped
layout passed 25 checks, lvs, routing, coverage, gatesim, slack (setup +64
ps, hold +12 ps) and ir among them. It failed drc (M7.W.2 2,858, M6.W.2 97,
both on the supply grid), mutants (16 of 30 caught, bar 85%) and one stale
pending row. The run read testbench changes that were not yet committed, so
its bench, coverage and mutant figures are not tied to a commit::

    FAIL  drc          3 of 5 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 53.333 % (at least 85), 16 of 30 caught
    SIGNOFF FAIL iqe (not signed off): 25 passed; failed: bench, mutants, drc
