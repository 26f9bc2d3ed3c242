.. ============================================================================
.. release.rst
.. Release note of Willowherb-IQE 1.0
.. ============================================================================

=============================
Willowherb-IQE release 1.0
=============================

1 Contents
==========

Release 1.0 is commit 648bc59. It holds the frozen RTL of commit 8e0213f,
the testbench, the constraints, the flow from the technology set-up to the
GDS and the hand-off views, the kit hand-off for the next blocks and the
records of the runs. The layout is that of run table2 (final DEF sha256
1a2f1c8d31082931), which every build of the release reproduces.
No layout file is committed: ``make gds views`` rebuilds them.

The deliverables are listed below.

==================================== ========================================
Deliverable                          Made by
==================================== ========================================
GDS, with the macros as abstracts    ``make gds`` (build/iqe/7_gds)
Abstract LEF, timing models at SS,   ``make views`` (build/iqe/views)
TT and FF, netlists, SPEF, and
constraints for each mode and corner
Technology set-up, cell lists, RC    ``make kit-handoff`` (build/handoff)
table and margin table
Integration notes                    doc/integration.rst
Technology datasheet                 doc/technology.rst
==================================== ========================================

2 What was run
==============

The runs behind the release are listed below with the commit of each, all
on the layout of run table2. Later commits rebuild that layout unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - Whole sign-off run, both modes at SS and FF, with ``--record`` (commit b02b904)
     - SIGNOFF PASS, 28 checks passed and 6 not applicable; setup +77.6 ps, hold +11.3 ps, drop 1.15%, 68.8 mW
   * - Release run, ``--release`` (commit df809b3)
     - SIGNOFF PASS, 29 checks passed, the record 16 of 16
   * - Design rule check, ``--seed`` 2 to 6 (commit 31f4484, same layout)
     - each PASS, 50 windows a draw
   * - Own checks of the README's section 2, against the whole sign-off run
       of commit e2dae88 (commit 791bad8)
     - all pass but ``make check-wirecap``, which fails as listed below
   * - ``make signoff`` from a fresh clone of commit 648bc59
     - the same final DEF (sha256 1a2f1c8d31082931); SIGNOFF PASS, 29
       checks passed, the record 16 of 16; every own check passed but
       ``make check-wirecap``, with the same per-layer figures
   * - CI (``.ci/run``) from a fresh clone of commit 648bc59 with an empty
       HOME
     - passed in 5 min 28 s, coverage included (the lock check is not
       applicable in a clone outside the project folder)
   * - Toggle coverage (``make toggle-coverage``)
     - 70.64% of the RTL bits rose and fell in one run at least (commit
       3d2fc8f), with no bar

3 What was not run or is not met
================================

* The wire capacitance correlation of the specification misses on every
  layer from M2 to M7 (66.7% to 84.8% of the nets within 15%, against 90%,
  and the M2 median at +10.2%). The design is therefore not signed off in
  the sense of the specification, though the sign-off command passes. The
  record of the estimates gives three attempts and the cause.
* The design rule check of the sign-off command draws 50 of the die's 247
  windows. Six draws were run on this layout, and the other windows were
  not checked.
* The macros have typical timing views only, so every path through them at
  SS and FF is an estimate, and their power is assumed.
* The ECO stage met real violations only in hold (run eco-weak). Its setup
  and limit repairs have not met a real violation.
* Three mutants survive the mutants check (29 of 30 and 18 of 20 caught),
  numbers 23, 95 and 101, which change nothing that the ports can show.
* Nine points of the RTL stay uncovered by the bench (two lines and seven
  branches), which the ports cannot reach.
* The hand-off SPEF and timing models carry the layout tool's own
  extraction, with 9.1% more wire capacitance than sign-off's, so their
  paths between registers at SS are a median 2.84 ps slower than sign-off
  times them (record of the view timing, traced after the release).

4 Report lines
==============

The verdicts of the runs read as follows. The whole sign-off run with
``--record`` (commit b02b904)::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (commit df809b3)::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.077591 hold_slack_ns=0.011251 ...
    SIGNOFF PASS iqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` from a fresh clone of commit 648bc59::

    SIGNOFF PASS iqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_wirecap: FAIL on 6 of 6 layers
    check_slack: 1960 of 2000 (98.0%) within 60 ps, bar 95%
    check_scripts_fail: 16 passed, 0 failed
    check_handoff_fail: 11 passed, 0 failed
    toggle_coverage: 41157 of 58260 bits toggled both ways (70.64%) in 11 runs, 236 bits tied, 167641 model bits left out
