.. ============================================================================
.. tagport.rst
.. Tag-port change of release 2.1 and its layout
.. ============================================================================

=================================================
Tag-port change of release 2.1 and its layout
=================================================

1 Cause and fix
===============

Two defects of the tag-port arbiter were seen at the ports at 950 MHz.
Neither corrupts a translation, but
each breaks a rule of the interface specification (section 5.2).

Under a lookup in every cycle, one translation cache fill dropped
``xlt_req_ready`` twice: in cycle c+19 after its handshake in cycle c, and
again in cycle c+21, after the fill had been written in c+20. The
starvation drop was taken from the waiting class's count, which clears only
at the end of the cycle in which the class is granted, so the grant cycle
dropped ready a second time. A single-page read did the same, and a walk
cache fill dropped ready four times. The drop now leaves out a class that
is granted in the current cycle.

A scan read that compared in the cycle in which a predicate retired queued
its write-back one cycle later with that predicate's hits, so a translation
cache entry filled after the predicate's own read of its set was cleared
after the predicate's sync had completed. The walk cache locked write took
its clear from the predicates active at the locked read and, with a lookup
in every cycle, was written about 20 cycles later, after the matching
predicate had retired. A read's hits are now credited only to slots that
are active in both its compare and its enqueue cycle, and the locked write
keeps, for each way, the slots that matched at the read and drops each slot
in the cycles in which it is free. The design review gives the change's
findings (Willowherb-IQE design review, section 4).

2 Layout
========

Run tagport is the flow of release 2.0, unchanged, from the synthesis of
the changed RTL (commit 32c45d8) to the GDS, with ``make gds views`` at
eight threads from an empty build folder on the same machine, where the
flow also rebuilt release 2.0's final DEF (sha256 5b2a96ff65b54174) from
commit 205242d. No ECO script or metal patch was needed. The ECO stage,
which is part of the flow, reported::

    before: func_fast  setup   217.50 tns       0.00  hold     2.47 tns       0.00 ps
    eco: 18 cells added, 0 resized, 0 removed, 0 moved, 36 nets routed again
    after: func_fast  setup   217.50 tns       0.00  hold     8.49 tns       0.00 ps

The table below compares run grade950c, the layout of release 2.0, with
run tagport. Sign-off figures are from the whole sign-off run on each
layout, area by kind from ``make area-by-kind`` with the release 2.0 layout
rebuilt from commit 205242d.

=================================== ============ ============
Figure                              grade950c    tagport
=================================== ============ ============
Cells in the synthesis report       28,461       28,353
Registers                           6,803        6,823
Final stage setup at SS, ps         +39.9        +47.5
Final stage hold at FF, ps          +8.17        +8.49
Sign-off setup, ps                  +51.8        +59.5
Sign-off hold, ps                   +7.00        +7.73
Sign-off cell_area_um2              4,978.7      4,973.9
Instances without fill              34,481       34,475
Hold buffers                        748          756
Repair buffers                      545          558
Edges over the adjusted capacity    920          159
Sign-off wire_length_um             313,797      320,310
Sign-off power_mw                   76.426       76.45
bench_scan_cycles                   1,026        1,029
=================================== ============ ============

The 24 flip-flops of the walk cache clear mask replace four, and the rest
of the arbiter lost logic, so synthesis gives 108 cells fewer. The standard
cells lost 4.86 um2 in all (logic -6.39, flops +4.84, hold buffers +3.44,
scan-enable buffers -3.06, clock tree -2.26 um2). The global route leaves
159 edges over the adjusted capacity where run grade950c left 920, and the
wire length is 2.1% longer. The sign-off record check failed on that wire
length against the figures recorded for release 2.0 in the whole run
without ``--record``, and passes once the run is recorded.

3 What was not run or not met
=============================

The cycle model of the tag port credits a read's hits in its compare cycle
and so covers neither defect. It was not changed and not run again. The
layout was judged by the flow's final stage and the sign-off run alone; no
trial of other settings was made.
