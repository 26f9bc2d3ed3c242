.. ============================================================================
.. release.rst
.. Release notes of Willowherb-IQE
.. ============================================================================

=============================
Willowherb-IQE releases
=============================

1 Release 2.0
=============

1.1 Contents
------------

Release 2.0 is commit 57b76ec. It runs release 1.2's function at 950 MHz
(1,052 ps) in release 1.2's outline, with its pins, pin order, supply pins
and abstract. It builds the layout of commits 8d71f46 and 19f7d87, which
were named first, runs the gate-level bench runs of the own checks at the
specified clock (commit 4b1b6c7), and adds the checks of the area by path class and of the timing
models across corners, and the records of section 1.2. The LEAF
change of release 1.2 is folded into the RTL and the testbench (commit
40148e6), and the constraints carry the new period and crossing bound
(commit 5a053a5). The flow keeps none of the timed placement's own repair
passes and buffers each scan output, and its ECO stage repairs hold under
the stage's 8 ps margin as well as negative hold (commit d9fc34a). Both are
described in the record of the repair buffers and port hold chains at
1,052 ps, sections 2 and 5 (runs/repair-hold-950.rst). The layout is that
of run grade950c at commit 3d58ed6 (final DEF sha256 5b2a96ff65b54174).
The testbench and the limits are those of the lock, and the lock check
passes. No layout file is committed, and ``make gds views`` rebuilds them.
The deliverables are those of release 1.0 (section 3.1), each rebuilt from
the new layout but the abstract, which equals release 1.2's.

Against release 1.2 the block holds the figures below. Release 1.2's are
from the whole sign-off run of run eco-leaf with ``--record`` on commit
cf1330e, and release 2.0's from the whole sign-off run of run grade950c with
``--record`` on commit 3d58ed6, with the counts of ``make instance-counts``
and ``make check-counts`` and the Vt split of ``make area-by-kind`` on each
layout.

====================================== ======== ============== ==============
Figure                                 Limit    Release 1.2    Release 2.0
====================================== ======== ============== ==============
Clock period, ps                       .        1,176          1,052
Worst setup, ps                        0        +41.8          +51.8
Worst hold, ps                         0        +5.65          +7.00
cell_area_um2                          .        4,972.13       4,978.7
Utilization, fill and decap left out   .        57.35%         57.38%
Instances without fill                 100,000  34,852         34,481
Hold buffers                           .        870            748
Repair buffers                         .        1,073          545
Port buffers                           .        447            467
SLVT share of instances                35%      1.08%          4.27%
Standard cells, RVT                    .        91.5% (28,644) 84.8% (26,223)
Standard cells, LVT                    .        7.3% (2,272)   10.4% (3,227)
Standard cells, SLVT                   .        1.2% (377)     4.8% (1,472)
Static drop, VDD                       3%       1.15%          1.28%
Static drop, VSS                       3%       1.03%          1.15%
power_mw, TT, workload                 .        68.449         76.426
bench_scan_cycles                      1,100    1,029          1,026
====================================== ======== ============== ==============

The standard-cell area is 6.59 um2 larger than release 1.2's (``make
area-by-kind``), with 26.91 um2 more logic and 24.49 um2 less in repair
buffers. By path class (``make area-by-class``) the ``rst_n`` paths gained
59.3 um2 and most of the added SLVT area, and the match array lost 30.8
um2. The drop of release 2.0 is taken with the macro powers of the
limit scaled to 950 MHz (3.92, 1.68 and 0.56 mW). Of the 7.977 mW of added
power, 4.200 mW is that scaling, 3.238 mW the macros' Liberty power at the
higher clock and 0.539 mW the standard cells (``make power-split`` on each
layout).

1.2 What was run
----------------

The runs behind release 2.0 are listed below in the order in which they
were made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - Run grade950, ``make place`` and then ``make gds views
       routed-picture`` from an empty build folder (commit 5a053a5)
     - final stage setup +42.5 ps, hold +2.92 ps, 160 global-route edges
       over the adjusted capacity, no router or antenna violation
   * - Whole sign-off run on run grade950's layout (commit 05d7eb4)
     - slack 36 of 36, bench 15 of 16; setup +45.9 ps, hold +1.76 ps,
       76.399 mW, cell_area_um2 5,001.1
   * - Sign-off ``--only coverage,mutants`` on a copy of commit 05d7eb4
       whose design description leaves run ``test=ordering,seed=3`` out
     - lines 99.8% (1,075 of 1,077), branches 98.6% (479 of 486), mutants
       28 of 30 and 17 of 20 (1 set aside); survivors 8, 23, 95, 98 and 101
   * - Mutants 8 and 98 switched on in that run's mutant bench, run
       ``test=ordering,seed=3`` past its first failure
     - without a mutant 8 failures (planned entries missed by one cycle);
       each mutant adds failures in cases that pass without it, so the
       ordering run catches both
   * - Sign-off ``--only gatesim`` on commit d7fa389
     - synthesized netlist 9 of 12 runs fail from every start, final
       netlist only the ordering run fails, as before
   * - Sign-off ``--only gatesim`` on commit 20a2111
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit ee7b958
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 0e648f6
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 99c991d
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit f5eada6
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 620c217
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit d12d3c2
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 430baee
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit e44ebb5
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 8e6d028
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit e24c1b8
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 2ce9e8c
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 0e3d945
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 308120d
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit d5824b5
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 79f53b9
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit f41565e
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 5c60bae
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 5ed22ae
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 788bbd9
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 26dc209
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 878e54f
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - Sign-off ``--only gatesim`` on commit 720e2cd
     - the same nine runs of the synthesized netlist fail from every start,
       final netlist only the ordering run fails
   * - ``make gatesim-synth`` and ``make gatesim-synth-fail`` with the cell
       models at 1 ps precision (commit 4b1b6c7)
     - eleven of twelve runs pass, the ordering run fails in the RTL's
       lines and cycles; both bad inputs refused; ports equal to the RTL's
       at the first 28,000 clock edges of the ordering run
   * - ``make area-by-class`` on release 1.2's layout and run grade950c's
       (commit 32a6c34)
     - ``rst_n`` class +59.3 um2 (SLVT 15.5 to 117.2 um2), match array
       -30.8 um2, total +6.59 um2 as by kind
   * - ``make repair-need`` on run grade950
     - 753 of the 1,211 placed repair cells broke nothing when taken out;
       removing all 739 removable cells of the final layout leaves +0.46 ps
   * - Trial with the timed placement's repair passes not kept (worktree of
       run grade950)
     - final stage setup +39.6 ps, hold +2.61 ps, 184 edges over the
       adjusted capacity, 34,548 instances without fill; in a sign-off run
       of slack, electrical, IR and power the electrical check failed the
       unbuffered ``scan_out[8]``
   * - Trial of the port hold skew (worktree of run grade950, on a local
       side branch that was never merged and is not in this repository)
     - final stage setup +47.0 ps, hold +8.12 ps; sign-off setup +62.6 ps,
       hold +6.86 ps; 716 hold and 1,277 repair buffers; not adopted
   * - Run grade950b, the flow of commit 3116858
     - final stage setup +39.9 ps, hold +2.96 ps, 920 edges over the
       adjusted capacity, no router or antenna violation
   * - Whole sign-off run of run grade950b with ``--record`` (commit
       3116858)
     - SIGNOFF OPEN, 25 checks passed, open bench, coverage, mutants and
       gatesim, 5 not applicable; setup +52.2 ps, hold +0.85 ps, drop
       1.28% (VDD) and 1.15% (VSS), 76.426 mW, cell_area_um2 4,977.44;
       faults 4 of 4, lvs 7 of 7, drc 3 of 3; 12 min 38 s at the
       command's own parallelism
   * - Own checks of ``make signoff`` with ``make -k`` against that run
       (working tree of commit 3116858)
     - all pass but ``make check-wirecap`` and ``make
       toggle-coverage-waves``, which fail as listed below, and ``make
       toggle-coverage-fail``, which did not run
   * - ``make margin-table`` on run grade950b
     - flow/margins_measured.txt, later measured again on run grade950c
   * - Run grade950c, run grade950b with the ECO stage of commit d9fc34a,
       rebuilt from the routed stage on
     - the ECO stage added 22 hold cells and routed 44 nets again with no
       router or antenna violation; final stage setup +39.9 ps, hold
       +8.17 ps, 920 edges over the adjusted capacity
   * - Whole sign-off run of run grade950c with ``--record`` (commit
       3d58ed6)
     - SIGNOFF OPEN, 25 checks passed, open bench, coverage, mutants and
       gatesim, 5 not applicable; setup +51.8 ps, hold +7.00 ps, drop
       1.28% (VDD) and 1.15% (VSS), 76.426 mW, cell_area_um2 4,978.7;
       16 min 25 s
   * - Own checks of ``make signoff`` with ``make -k`` against that run
     - all pass but ``make check-wirecap``, which fails as listed below;
       the toggle coverage targets were not run again
   * - ``make margin-table`` on run grade950c
     - flow/margins_measured.txt, with the hold of the clock-tree and route
       stages taken from run grade950b (Layout flow and checks,
       flow/README.rst, section 2)
   * - ``make signoff`` from a fresh clone of commit 57b76ec
     - the same final DEF (sha256 5b2a96ff65b54174); SIGNOFF OPEN, 25
       checks passed, the record 16 of 16, setup +51.8 ps, hold +7.00 ps,
       cell_area_um2 4,978.7, 76.426 mW; every own check passed but
       ``make check-wirecap``, ``make toggle-coverage-waves`` and ``make
       gatesim-synth`` (eleven of twelve runs), as listed in
       signoff/pending; 17 min 55 s at eight threads
   * - CI (``.ci/run``) from a fresh clone of commit 57b76ec with an empty
       HOME
     - passed in 4 min 41 s
   * - Release run, ``--release`` (commit 57b76ec)
     - SIGNOFF FAIL, as it must be while items are open: bench, coverage,
       mutants and gatesim failed as listed in signoff/pending; 26 checks
       passed, among them lock 3 of 3, faults 4 of 4 and record 16 of 16;
       17 min 38 s
   * - ``make signoff`` from a fresh clone of commit 19f7d87
     - the same final DEF (sha256 5b2a96ff65b54174); SIGNOFF OPEN, 25
       checks passed, the record 16 of 16; every own check passed but
       ``make check-wirecap`` and ``make toggle-coverage-waves``, the new
       ``make model-corners`` and ``make model-corners-fail`` (4 of 4)
       among those that passed; 23 min 22 s at eight threads
   * - CI (``.ci/run``) from a fresh clone of commit 19f7d87 with an empty
       HOME
     - passed in 5 min 27 s, with both equivalence proofs of the flow
       EQUIVALENT (exit 0)
   * - ``make signoff`` from a fresh clone of commit 808ae45 (its tree
       differs from commit 8d71f46 only in documents)
     - the same final DEF (sha256 5b2a96ff65b54174); SIGNOFF OPEN, 25
       checks passed, the record 16 of 16 (the lock check is not applicable
       outside the project folder); every own check passed but ``make
       check-wirecap`` and ``make toggle-coverage-waves``; 28 min at eight
       threads
   * - CI (``.ci/run``) from a fresh clone of commit de28602 with an empty
       HOME
     - passed in 6 min 22 s; its sign-off step is SIGNOFF PARTIAL with the
       bench, coverage and mutants open as listed in signoff/pending, and
       both equivalence proofs of the flow gave EQUIVALENT (exit 0)
   * - Release run, ``--release`` (commit 19f7d87)
     - SIGNOFF FAIL, as it must be while items are open: bench, coverage,
       mutants and gatesim failed as listed in signoff/pending; 26 checks
       passed, among them lock 3 of 3, faults 4 of 4 and record 16 of 16;
       14 min 40 s
   * - Release run, ``--release`` (commit de28602)
     - SIGNOFF FAIL, as it must be while items are open: bench, coverage, mutants and gatesim failed as listed in signoff/pending; 26 checks passed, among them lock 3 of 3, faults 4 of 4 and record 16 of 16; 19 min

1.3 What was not run or is not met
----------------------------------

* The locked testbench fails run ``test=ordering,seed=3`` at 1,052 ps, in
  the bench, in the gate-level runs of the final netlist and in those of
  the synthesized netlist in the event-driven simulator. The stale-fill
  case measures the release-to-entry latency once, but entry follows the
  every-other-cycle ``axi_rready``. At 1,052 ps that latency alternates
  between nine and ten cycles, and the entry seven cycles after the lookup
  is not reached. Every offset that was reached gave the specified
  generation and miss. The bench is locked, so the run stays failing and
  stands in signoff/pending.
* Coverage and mutants cannot run while that run fails. The figures of
  section 1.2 come from a copy without it and stand in for them. Survivors
  8 and 98 are new beside release 1.2's 23, 95 and 101. Each switched on
  in sign-off's mutant bench of that copy makes the ordering run fail in a
  case that passes without it, so the ordering run catches both.
* Sign-off's gate-level runs of the synthesized netlist fail in nine of
  twelve runs from every start. The bench releases ``rst_n`` with a
  non-blocking assignment in an initial block at a rising clock edge,
  which the sign-off simulator executes as a blocking one, so the netlist's
  core runs one cycle behind the RTL's against the ring clock. In the
  event-driven simulator (``make gatesim-synth``) the same netlist passes
  the eleven runs that the RTL passes and fails the ordering run in the
  same lines. Run again on commits d7fa389, 20a2111, ee7b958, 0e648f6,
  99c991d, f5eada6, 620c217, d12d3c2, 430baee, e44ebb5, 8e6d028, e24c1b8,
  2ce9e8c, 0e3d945, 308120d, d5824b5, 79f53b9, f41565e, 5c60bae, 5ed22ae,
  788bbd9, 26dc209, 878e54f and 720e2cd, the sign-off check gave the same
  result.
* ``make gatesim-synth`` ran the netlist at 1,060 ps until commit 4b1b6c7,
  because the generated cell models set a 10 ps timescale that rounded the
  bench's clock, and so reported twelve of twelve runs passing. Corrected,
  it fails the ordering run with the cause above.
* The wire capacitance correlation misses on every layer from M2 to M7
  (47.1% to 87.0% of the nets within 15%, against 90%, and the M2 median at
  +17.5% over 17 nets), so the design is not signed off in the sense of
  the specification either.
* No toggle coverage was taken at 1,052 ps with every run, because the
  ordering run fails in the event-driven simulator too. On a copy of commit
  536bde0 without that run, 71.50% of the RTL's bits toggled both ways over
  the other eleven runs (release 1.2: 73.58% over twelve), and ``make
  toggle-coverage-fail`` caught 7 of 7 faulty inputs.
* The global route leaves 920 edges over the adjusted capacity after
  repair, in the band between the macro rows next to the lookup pins (x 121
  to 126 um, y 44 to 52 um). The router reports no overflow and the
  detailed route no violation, and the count was not reduced further.
* 445 of the 560 hold chains start at input ports. Clocking their capture
  registers one tree level earlier was tried on run grade950 and not
  adopted, since most candidates sit behind clock gates, and moving the
  gates themselves was not tried.
* The macros have typical views only, so the drop, the power and every
  path through a macro at SS and FF are estimates, with the assumed macro
  powers of the drop limit.
* The design rule check draws 50 of the die's 247 windows, and the other
  windows were not checked on this layout.
* The hand-off views read the worst setup at SS as +39.90 ps, as the final
  stage does on the same extraction, against sign-off's +51.80 ps. The
  difference was not traced on this layout.

1.4 Report lines
----------------

The ECO stage of run grade950c reported::

    before: func_fast  setup   208.35 tns       0.00  hold     2.87 tns       0.00 ps
    eco: 22 cells added, 0 resized, 0 removed, 0 moved, 44 nets routed again
    after: func_fast  setup   208.35 tns       0.00  hold     8.16 tns       0.00 ps

The whole sign-off run of run grade950c with ``--record`` (commit 3d58ed6)
gave, among others::

    figures: bench_scan_cycles=1026 ... cell_area_um2=4978.7 ... power_mw=76.426 period_ns=1.052 setup_slack_ns=0.051804 hold_slack_ns=0.006999 ...
    SIGNOFF OPEN iqe (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record

The own checks against that run gave, among others::

    counts: 6_final  PASS SLVT share 4.27% within 35%
    check_slack: 1998 of 2000 (99.9%) within 60 ps, bar 95%
    check_wirecap: FAIL on 6 of 6 layers
    clock_report: clk        6552 registers, insertion 143.6 to 272.3 ps (mean 256.8), skew 128.7 ps

The whole sign-off run of run grade950b with ``--record`` (commit 3116858)
gave for the bench and the gate-level runs::

    OPEN  bench        15 of 16 items passed, 470 s
            fail run/test=ordering,seed=3: %Error: iqe_tb.sv:242: Assertion failed in iqe_tb.fail: test ordering: cycle 17401: stale fill: predicate entry 7 cycles after the lookup not reached (target 0); ...
    OPEN  gatesim      14 of 24 items passed, 479 s

2 Release 1.1
=============

2.1 Contents
------------

Release 1.1 is commit 8138761. It holds the RTL, testbench, constraints,
outline and placement of
release 1.0, with the flow changes of the hold recovery (record of the hold
recovery in runs/). Its layout is that of run recovery2 (commit 5b7a936,
final DEF sha256 64b7a4dea11ac41c), which every build of the release
reproduces. The testbench and the limits are those of the lock, and
``signoff run --only lock`` passes. No layout file is committed: ``make
gds views`` rebuilds them. The deliverables and their targets are those of
release 1.0 (section 3.1).

Against release 1.0 the block holds the figures below, each from the whole
sign-off run of its layout (release 1.0: commit b02b904; release 1.1: with
``--record`` on commit 5b7a936) and ``make instance-counts``.

=================================== ============ ============ ============
Figure                              Limit        Release 1.0  Release 1.1
=================================== ============ ============ ============
Hold cells                          2,600        5,258        869
Instances without fill              36,700       39,247       34,782
cell_area_um2                       5,150        5,314.25     4,956.98
power_mw, TT, workload              under 68.78  68.776       68.445
Worst setup, ps                     0            +77.6        +63.2
Worst hold, ps                      0            +11.3        +5.9
Post-CTS slack within 60 ps         95%          98.0%        99.9%
=================================== ============ ============ ============

2.2 What was run
----------------

The runs behind release 1.1 are listed below, all on the layout of run
recovery2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - Lock copy, ``signoff run --only lock``
     - PASS, 3 of 3
   * - Whole sign-off run, both modes at SS and FF, with ``--record`` (commit 5b7a936)
     - SIGNOFF PASS, 28 checks passed and 6 not applicable; setup +63.2 ps,
       hold +5.9 ps, drop 1.15%, 68.445 mW, cell_area_um2 4,956.98
   * - Own checks of section 2 of that commit's README, against that run
       (commit 5b7a936)
     - all pass but ``make check-wirecap``, which fails as listed below
   * - Repair buffer need (``make repair-need``), against that run
     - 342 of the 1,077 repair cells needed singly, 723 removable together
       at SS in functional mode (record of the repair buffers); 4 of 4 bad
       tables caught by ``make repair-need-fail``
   * - Release run, ``--release`` (commit c9c1035, whose tree differs from
       the release only in the README)
     - SIGNOFF PASS, 29 checks passed, the record 16 of 16
   * - ``make signoff`` from a fresh clone of commit 8138761
     - the same final DEF (sha256 64b7a4dea11ac41c); SIGNOFF PASS, 28
       checks passed, the record 16 of 16 (the lock check is not applicable
       in a clone outside the project folder); every own check passed but
       ``make check-wirecap``, with the same per-layer figures; 36 min 15 s
       with eight threads
   * - CI (``.ci/run``) from a fresh clone of commit 8138761 with an empty
       HOME
     - passed in 8 min 19 s, coverage and mutants included (the lock check
       is not applicable in a clone outside the project folder)

2.3 What was not run or is not met
----------------------------------

* The wire capacitance correlation of the specification misses on every
  layer from M2 to M7 (71.9% to 83.2% of the nets within 15%, against 90%,
  and the M2 median at +5.2%), so the design is not signed off in the sense
  of the specification, though the sign-off command passes. The record of
  the estimates gives three attempts and the cause.
* Placement's setup margin is 7.6 ps under the difference that the margin
  table measures, which is not the estimate's optimism alone (record of
  the hold recovery).
* On run recovery the layout tool's timer read the worst setup slack 5.70
  ps under sign-off on the same parasitics, 4.6 ps of it in one cell arc
  (record of the repair buffers), which was not traced further. On run
  recovery2 the gap is 0.26 ps.
* The design rule check draws 50 of the die's 247 windows, and the other
  windows were not checked on this layout.
* The macros have typical timing views only, so every path through them at
  SS and FF is an estimate, and their power is assumed.
* The ECO stage met real violations only in hold. The setup repair option
  after the clock tree was judged on one layout, whose routed setup met.
* Three mutants survive (29 of 30 and 18 of 20 caught), and nine points of
  the RTL stay uncovered, as in release 1.0.
* The hand-off views' worst setup slack at SS is 14.55 ps under sign-off's,
  about 14.3 ps of it from the layout tool's heavier extraction and 0.26 ps
  from its timer on the same endpoint. Its spread over the other endpoints
  was not traced on this layout.

2.4 Report lines
----------------

The whole sign-off run with ``--record`` (commit 5b7a936) ended::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (commit c9c1035)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=68.445 period_ns=1.176 setup_slack_ns=0.063195 hold_slack_ns=0.005855 ...
    SIGNOFF PASS iqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` from a fresh clone of commit 8138761::

    SIGNOFF PASS iqe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    check_wirecap: FAIL on 6 of 6 layers
    check_slack: 1997 of 2000 (99.9%) within 60 ps, bar 95%
    check_scripts_fail: 18 passed, 0 failed
    check_handoff_fail: 13 passed, 0 failed
    power_split_fail: 9 passed, 0 failed

The own checks against the run with ``--record`` gave, among others::

    check_slack: 1997 of 2000 (99.9%) within 60 ps, bar 95%
    check_wirecap: FAIL on 6 of 6 layers
    counts: 6_final  PASS SLVT share 1.09% within 35%
    power_split: PASS 89,439 instances and 35.000 mW of assumed macro power add up to sign-off's 68.445 mW

3 Release 1.0
=============

3.1 Contents
------------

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

3.2 What was run
----------------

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
   * - Own checks of section 2 of the README of commit 791bad8, against the
       whole sign-off run of commit e2dae88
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

3.3 What was not run or is not met
----------------------------------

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

3.4 Report lines
----------------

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

4 Release 1.2
=============

4.1 Contents
------------

Release 1.2 is commit 95cd315. It adds the leaf-only range invalidation
(interface specification, section 4) to release 1.1 as a functional ECO on
release 1.1's routed database. Release 1.1's RTL, testbench, constraints and
layout stay as they were. The RTL and testbench changes are patches
(eco/rtl.patch and eco/tb.patch) that ``make eco-source`` applies to a copy,
and the ECO stages (``make eco-flow``) take release 1.1's final database to
the layout of run eco-leaf (final DEF sha256 50f0672bf7afdcfc), its GDS and
its views. That layout is the hand-off of release 1.2. The ECO targets named
in this section (``make eco-source``, ``make eco-flow`` and the others) are
those of commit 95cd315, and main no longer has them. What the SoC top sees
change is command bit 14 of INV_VA and INV_VA_VMID, STATUS bit 1 (LEAF_CAP),
the timing models written from the ECO's database, the scan chain lengths
and the abstract LEF, which is now closed on every layer that the block uses
(integration notes, section 8).

The parts of the release are listed below.

=========================== ==================================================
Part                        State
=========================== ==================================================
Specification and plan      LEAF and LEAF_CAP, marked as from release 1.2
Tag port model              leaf predicates and five LEAF faults, passing
RTL patch                   eco/rtl.patch, 30 new flip-flops, every released
                            register under its own name
Testbench patch             eco/tb.patch, the reference model with LEAF and
                            LEAF_CAP and the twelfth run, leaf
Fault patches               four, listed in signoff/iqe_eco.toml
Sign-off configuration      signoff/iqe_eco.toml, with [frozen], goals and
                            faults
ECO stages                  synthesis, estimate, patch, route, repair,
                            finish, GDS, views, equivalence, LEF comparisons
                            and the picture of the changes
Run record                  the record of the LEAF ECO, with its
                            before-and-after table
=========================== ==================================================

4.2 What was run
----------------

The runs behind release 1.2 are listed below, each on the layout of run
eco-leaf unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - Whole sign-off of signoff/iqe.toml on the unchanged build of release
       1.1 (commit 489e871)
     - SIGNOFF PASS, 29 passed, record 16 of 16, final DEF sha256
       64b7a4dea11ac41c
   * - Tag port and message models, good and bad (``make -C model all bad``)
     - good models pass; nine tag port and three message variants caught
   * - ``make eco-flow`` (commits 9c09b10 and cf1330e, each from an empty
       ECO tree on a rebuilt release 1.1)
     - the same final DEF (sha256 50f0672bf7afdcfc), 368 cells added by the
       patch and 300 swept; proof equivalent (exit 0)
   * - Whole sign-off run of signoff/iqe_eco.toml with ``--record`` (commit
       cf1330e)
     - SIGNOFF PASS, 30 passed; setup +41.8 ps, hold +5.65 ps, drop 1.15%,
       68.449 mW, cell_area_um2 4,972.13; frozen 7 of 7, faults 4 of 4,
       goals 4 of 4 (cells_added 370 of at most 736, cells_moved 0,
       nets_rerouted 1,872); lines 99.8%, branches 98.6%, mutants 29 of 30
       and 18 of 20
   * - Release run of signoff/iqe_eco.toml, ``--release`` (commit b44a946)
     - SIGNOFF PASS, 31 passed, the record 16 of 16, with the same figures
   * - ``make signoff`` from a fresh clone of commit b44a946
     - both final DEFs as recorded (64b7a4dea11ac41c and 50f0672bf7afdcfc);
       SIGNOFF PASS for iqe (28 passed) and iqe_eco (30 passed), record 16
       of 16 each, lock not applicable in a clone; proof equivalent; every
       own check passed on both layouts but ``make check-wirecap`` and
       ``make eco-lef-check-detailed``; 41 min 7 s with eight threads
   * - ``make signoff`` from a fresh clone of commit 95cd315, the release
     - the same outcome as for b44a946 above; 36 min 23 s with eight
       threads
   * - Tag port and message models again (``make -C model all bad`` on
       commit 1f6c485)
     - good models pass (tag port 10,505,002 states in 150 s on two
       threads); all twelve bad variants caught
   * - ``make gds`` from fresh clones of commits 8138761 and 648bc59
     - release 1.1's and release 1.0's final DEFs (64b7a4dea11ac41c and
       1a2f1c8d31082931)
   * - ``make eco-own-checks`` (commits b515f0d and 965a13e)
     - all pass but ``make check-wirecap``, as for release 1.1
   * - ``make eco-lef-check`` and ``make eco-lef-check-fail``
     - the closed abstract equals release 1.1's written the same way; a
       moved pin is caught
   * - ``make eco-lef-check-detailed``
     - fails on M2 to M7 and the implant layers, listed in signoff/pending
   * - CI (``.ci/run``) from a fresh clone of commit 4c11eed with an empty
       HOME
     - passed in 10 min 19 s, with own checks running beside it, and on
       commit e79ef6d in 8 min 51 s alone on the machine; the
       patched copy's bench 16 of 16, coverage and mutants passed (the
       lock check is not applicable in a clone outside the project folder)

4.3 What was not run or is not met
----------------------------------

* The abstract that release 1.1 handed off, with the wires' own
  obstructions, cannot be kept by an ECO that sweeps cells and reroutes
  nets (record of the LEAF ECO, section 5). Release 1.2 hands off the
  closed abstract instead, which equals release 1.1's written the same way,
  so the top must read it once.
* The wire capacitance correlation misses on the ECO layout as on release
  1.1 (71.5% to 82.6% of the nets within 15%, against 90%).
* The post-CTS slack correlation does not apply to the ECO, because its
  clock tree and placement are release 1.1's and it has no post-CTS stage.
  The margin table was not remeasured for the same reason.
* The design rule check draws 50 of the die's windows, and the other
  windows were not checked on this layout.
* The three mutants that survive on release 1.1 survive on the patched
  copy, with the same reasons (record of the mutants).

4.4 Report lines
----------------

The whole sign-off run of signoff/iqe_eco.toml with ``--record`` (commit
cf1330e)::

    PASS  frozen       7 of 7 items passed, 172 s
    PASS  bench        16 of 16 items passed, 489 s
    PASS  coverage     3 of 3 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 697 s
    PASS  goals        4 of 4 items passed, 0 s
            note: nets_rerouted = 1872, with no bound
    PASS  faults       4 of 4 items passed, 232 s
    figures: bench_scan_cycles=1029 synth_cells=28282 ... cell_area_um2=4972.1 ... power_mw=68.449 ...
             setup_slack_ns=0.041816 hold_slack_ns=0.005651 ...
    SIGNOFF PASS iqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The release run of signoff/iqe_eco.toml (commit b44a946)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 150 s
    PASS  faults       4 of 4 items passed, 192 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=4972.1 ... power_mw=68.449 ... setup_slack_ns=0.041816 hold_slack_ns=0.005651 ...
    SIGNOFF PASS iqe_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks on the ECO layout gave, among others::

    SCAN SHIFT PASS (final netlist)
    counts: 6_final  PASS SLVT share 1.08% within 35%
    power_split: PASS 89,470 instances and 35.000 mW of assumed macro power add up to sign-off's 68.449 mW
    check_wirecap: FAIL on 6 of 6 layers
    eco_lef_check: build/eco/iqe/views/iqe.lef equals build/iqe/views/iqe.lef (977 pins, obstructions on 15 layers)

5 Release 2.1
=============

5.1 Contents
------------

Release 2.1 is commit 2b57e7b, with the RTL and testbench of commit
fda1610. It mends two
defects of release 2.0's tag-port arbiter (design review, section 4): a
fill, write-back or
single-page read that had waited 16 cycles dropped lookup ready twice, and a
write-back or a walk cache locked write could clear an entry for a
predicate that had already retired. The RTL change is commit 32c45d8. The
testbench releases both resets at a falling edge (commit e63931e), so that
sign-off's gate-level check judges its runs. Its scan_share run ends with
four tag port cases, which fail on release 2.0's RTL and pass on release
2.1's, and its leaf run with a leaf scan held in each slot in turn, which
catches a mutant that no earlier run reached. The
interface specification states fourteen behaviours that it left open and
corrects one sentence on answers around a core reset. The layout is a new
run of release 2.0's flow from the changed RTL (run tagport, commit 32c45d8,
final DEF sha256 532c3b5c03e254b6), and the record of the tag-port change
(runs/tagport.rst) compares it with release 2.0's. No ECO script or metal
patch is needed. The deliverables are those of release 2.0, each rebuilt
from the new layout but the abstract, which equals release 1.2's.

Against release 2.0 the block holds the figures below, both from the whole
sign-off run with ``--record`` on their layout (commits 3d58ed6 and
7940d35), with the counts of ``make instance-counts`` and ``make
check-counts`` and the Vt split of ``make area-by-kind``.

====================================== ======== ============== ==============
Figure                                 Limit    Release 2.0    Release 2.1
====================================== ======== ============== ==============
Worst setup, ps                        0        +51.8          +59.5
Worst hold, ps                         0        +7.00          +7.73
cell_area_um2                          .        4,978.7        4,973.9
Utilization, fill and decap left out   .        57.38%         57.36%
Instances without fill                 100,000  34,481         34,475
Hold buffers                           .        748            756
Repair buffers                         .        545            558
SLVT share of instances                35%      4.27%          4.23%
Static drop, VDD                       3%       1.28%          1.28%
Static drop, VSS                       3%       1.15%          1.15%
power_mw, TT, workload                 .        76.426         76.450
bench_scan_cycles                      1,100    1,026          1,029
====================================== ======== ============== ==============

5.2 What was run
----------------

The runs behind release 2.1 are listed below in the order in which they
were made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - ``make signoff`` from a clone of commit 205242d, stopped during its
       sign-off run
     - release 2.0's final DEF (sha256 5b2a96ff65b54174), rebuilt on the
       machine of the runs below
   * - Sign-off ``--only gatesim`` and ``--only bench`` on commit e63931e,
       with the synthesized netlist of release 2.0's RTL
     - gate-level: 11 of 12 runs of the synthesized netlist pass from every
       start, the ordering run fails in the RTL's line and cycle, no
       INITIALDLY warning; bench 15 of 16, bench_scan_cycles 1,029
   * - Sign-off ``--only bench`` on the RTL of commit 32c45d8
     - 15 of 16, the same results as on e63931e
   * - Run tagport, ``make gds`` at eight threads from an empty build folder
       (commit 32c45d8)
     - final stage setup +47.5 ps, hold +8.49 ps, 159 global-route edges
       over the adjusted capacity, no router or antenna violation; the ECO
       stage added 18 hold cells
   * - Whole sign-off run on run tagport's layout (commit c1ff7f1)
     - SIGNOFF FAIL on the record alone (wire_length_um 320,310 against the
       recorded 313,797), bench, coverage, mutants and gatesim open as
       listed; setup +59.5 ps, hold +7.73 ps, 76.45 mW, cell_area_um2
       4,973.9; gatesim 22 of 24
   * - The tag port cases in the event-driven simulator on the RTL of
       commits e63931e and 32c45d8, first as a run of their own and then at
       the end of the scan_share run (commit fda1610)
     - fail on e63931e with nine error lines (two ready drops for a fill,
       four for a walk cache fill, two for a single-page read, and the late
       clears of both caches), pass on 32c45d8
   * - Sign-off ``--only coverage,mutants`` on a copy of commit a2b76f8
       without the ordering run
     - lines 99.6%, branches 97.9%, mutants 26 of 30 and 17 of 20;
       survivors 0, 6, 8, 23, 95, 98 and 101
   * - Survivors 0, 6, 8 and 98 switched on in that copy's mutant bench,
       ordering run past its first failure
     - 6, 8 and 98 add failures in cases that pass without them; 0 adds
       none (Surviving mutants, runs/mutants.rst, section 5)
   * - Toggle coverage on that copy (``make toggle-coverage-waves
       toggle-coverage-fail``)
     - 71.65% of the RTL's bits toggled both ways (41,844 of 58,401) over
       twelve runs, the waveform cross-check agreeing; 7 of 7 bad inputs
       caught
   * - Toggle coverage on a copy of commit fda1610 without the ordering run
     - 72.73% of the RTL's bits toggled both ways (42,477 of 58,401) over
       eleven runs, the waveform cross-check agreeing; 7 of 7 bad inputs
       caught
   * - Whole sign-off run with ``--record`` on commit f9420e9, where the
       tag port and leaf slots cases were runs of their own
     - stopped after the design check failed ``bench/runs: 14 runs (at most
       12)``; nothing was recorded
   * - Sign-off ``--only bench,design`` on commit fda1610, with the cases
       in the scan_share and leaf runs
     - design 14 of 14, bench 15 of 16 (the ordering run), every case
       reached
   * - Sign-off ``--only coverage,mutants`` on a copy of commit fda1610
       without the ordering run
     - lines 99.6% (1,078 of 1,082), branches 97.9% (476 of 486), mutants
       27 of 30 and 17 of 20 (1 set aside); mutant 0 caught by the leaf run;
       survivors 6, 8, 23, 95, 98 and 101
   * - Whole sign-off run with ``--record`` (commit 7940d35)
     - SIGNOFF OPEN, 25 checks passed, open bench, coverage, mutants and
       gatesim (the ordering run alone), 5 not applicable; setup +59.5 ps,
       hold +7.73 ps, drop 1.28% (VDD) and 1.15% (VSS), 76.45 mW,
       cell_area_um2 4,973.9; gatesim 22 of 24, faults 4 of 4, lvs 7 of 7,
       drc 3 of 3; 17 min 16 s
   * - Own checks of ``make signoff`` with ``make -k`` against that run
     - all pass but ``make check-wirecap``, ``make toggle-coverage-waves``
       and ``make gatesim-synth`` (eleven of twelve runs), which fail as
       listed in signoff/pending, and ``make toggle-coverage-fail``, which
       did not run
   * - ``make margin-table`` on run tagport
     - flow/margins_measured.txt, with the hold of the clock-tree and route
       stages taken from run grade950b (Layout flow and checks,
       flow/README.rst, section 2)
   * - CI (``.ci/run``) from a fresh clone of commit 2b57e7b with an empty
       HOME
     - passed in 6 min 13 s at eight threads; its sign-off step is SIGNOFF
       PARTIAL with the bench, coverage and mutants open as listed in
       signoff/pending, and both equivalence proofs of the flow gave
       EQUIVALENT (exit 0)
   * - ``make signoff`` from a fresh clone of commit 2b57e7b
     - the same final DEF (sha256 532c3b5c03e254b6); SIGNOFF OPEN, 25
       checks passed, the record 16 of 16, setup +59.5 ps, hold +7.73 ps,
       cell_area_um2 4,973.9, 76.45 mW; every own check passed but ``make
       check-wirecap``, ``make toggle-coverage-waves`` and ``make
       gatesim-synth``, as listed in signoff/pending; 25 min 18 s at eight
       threads
   * - Release run, ``--release`` (commit 2b57e7b)
     - SIGNOFF FAIL, as it must be while items are open: bench, coverage,
       mutants and gatesim failed as listed in signoff/pending; 26 checks
       passed, among them lock 2 of 2, faults 4 of 4 and record 16 of 16;
       19 min 24 s
   * - CI (``.ci/run``) from a fresh clone of commit cc0643d, which records
       that release run, with an empty HOME
     - passed in 6 min 37 s at eight threads, with both equivalence proofs
       of the flow EQUIVALENT (exit 0)

5.3 What was not run or is not met
----------------------------------

The items of section 2 of the README that stand open are not met: the
ordering run at 1,052 ps, and with it coverage and mutants at sign-off, the
toggle coverage with every run and ``make gatesim-synth``; the wire
capacitance correlation; and the release run, which fails while items are
open. The cycle model of the tag port covers neither tag-port defect and was
not changed or run again.

5.4 Report lines
----------------

The ECO stage of run tagport reported::

    before: func_fast  setup   217.50 tns       0.00  hold     2.47 tns       0.00 ps
    eco: 18 cells added, 0 resized, 0 removed, 0 moved, 36 nets routed again
    after: func_fast  setup   217.50 tns       0.00  hold     8.49 tns       0.00 ps

The whole sign-off run with ``--record`` on commit 7940d35 gave, among
others::

    OPEN  bench        15 of 16 items passed, 451 s
    OPEN  gatesim      22 of 24 items passed, 666 s
    PASS  faults       4 of 4 items passed, 221 s
    figures: bench_scan_cycles=1029 synth_cells=28341 ... cell_area_um2=4973.9 wire_length_um=3.2031e+05 power_mw=76.45 period_ns=1.052 setup_slack_ns=0.059521 hold_slack_ns=0.007728 ...
    SIGNOFF OPEN iqe (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record
