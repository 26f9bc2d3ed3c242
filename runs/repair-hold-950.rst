.. ============================================================================
.. repair-hold-950.rst
.. Repair buffers and port hold chains at 1,052 ps
.. ============================================================================

================================================
Repair buffers and port hold chains at 1,052 ps
================================================

1 Starting point
================

Release 1.1 left two items on area and hold open: 723 placement repair
buffers that could go together, and 453 hold chains at input ports, whose
capture registers are clocked after the mean arrival that the port budgets
count from. The layout of release 2.0 is rebuilt, so both were tried on the
layout of run grade950 (record of the first layout at 1,052 ps), which had
1,186 repair buffers and 736 hold buffers in 553 chains, 467 of them from
input ports.

2 Repair buffers
================

``make repair-need`` on run grade950 took each tree of repair cells out
alone at placement and on the final layout with sign-off's SS parasitics::

    none found                     551    753
    removable together             525    739         618     +0.46   +20.96

753 of the 1,211 placed repair cells broke nothing when taken out at
placement, and 662 of those were still removable together at the end.
Removing all 739 removable cells from the final layout would leave +0.46 ps
of setup slack, so they cannot simply be deleted at 1,052 ps. The cells
without a reason come from the repair passes that timing-driven global
placement runs at two overflow points and keeps. The timed placement now
keeps none of them (``-keep_resize_below_overflow 0`` in ``place.tcl``),
and the repairs after it add what the placed block needs: 255 buffers for
slew and 338 for setup, against 125 before.

The chain end of scan chain 8 then drove its port directly from a flop
whose output also feeds logic, which sign-off's electrical check failed
(``fail port_buffers: 1 ports meet logic with no buffer or pad between:
scan_out[8]``) in an ``--only slack,electrical,ir,power`` run. The placer's
repair had buffered it before by chance. The scan stitch now puts a buffer
between each chain end and its port.

3 Port hold chains
==================

The clock tree stage was given a step that clocks input-port capture
registers one tree level earlier: a register whose hold slack at FF from an
input port was under the stage's 5 ps hold margin before repair, and whose
worst setup slack at SS was 70 ps or more (the 25 ps margin plus the 22 to
44 ps that the move costs), was moved to a copy of its leaf driver fed from
two levels above. The trial ran on a worktree of run grade950, on a local
side branch (commit 9ed6e05) that was never merged and is not in this
repository. Of 509 candidates, 424 sit behind clock gates (263 under the
capture gate of the AXI read data, 96 under the lookup fill gate, 63 under
the ring gates), where a copy fed from the gate's weak output made whole
banks about 100 ps later, so those leaves were left alone. 73 registers
moved and 12 were held back by the setup bound.

================================= ============ ============
Figure                            grade950     trial
================================= ============ ============
Hold buffers                      736          716
Hold chains, from input ports     553, 467     557, 448
Repair buffers                    1,186        1,277
Instances without fill            35,077       35,062
Sign-off setup at SS, ps          +45.9        +62.6
Sign-off hold, ps                 +1.76        +6.86
================================= ============ ============

It took 20 hold buffers away and added 91 repair buffers, and a scan link
from a moved register missed hold after routing until the ECO stage padded
it. The setup gain came from a hold buffer that left the worst rst_n path
by chance. The step was not adopted, since the chains that it cannot reach
are those behind the clock gates. Moving the gates themselves was not
tried: most AXI read data registers drive the prefetch RAM's write data
with under 20 ps of hold slack at FF, so their hold buffers would move to
the RAM inputs.

4 Result
========

The layout of commit 3116858 (run grade950b) has both changes of section
2. Its figures are given below beside run grade950's, from the final stage
(``finish.log``, the block's own extraction) and ``make instance-counts``.

================================= ============ ============
Figure                            grade950     grade950b
================================= ============ ============
Repair buffers                    1,186        545
Hold buffers                      736          726
Port buffers                      448          467
Clock-tree buffers                374          370
Instances without fill            35,077       34,459
Final setup at SS, ps             +42.5        +39.9
Final hold at FF, ps              +2.92        +2.96
Global-route edges over capacity  160          920
Sign-off setup at SS, ps          +45.9        +52.2
Sign-off hold, ps                 +1.76        +0.85
Sign-off cell_area_um2            5,001.1      4,977.44
================================= ============ ============

The sign-off figures of run grade950b come from the whole sign-off run
with ``--record`` on commit 3116858, which is SIGNOFF OPEN on the bench
items of signoff/pending alone. Its hold slack of +0.85 ps at FF, from
``axi_awready`` into ``u_completion.axi_awvalid``, is thin: the routed
stage reads hold 1.4 ps optimistic against sign-off, and the ECO stage
acts only on a negative slack.

The global router reported no overflow on either layout, and the detailed
router left no violation. The edges over the adjusted capacity lie in the
band between the macro rows next to the lookup pins (x 121 to 126 um, y 44
to 52 um), where the lookup port buffers and the compare slices meet. Their
count moves with each placement (184 on the trial with the placer's repair
off and without the scan output buffers) and was not reduced further.

5 Hold left for the top
=======================

On run grade950b the routed block met hold on its own extraction with
+2.9 ps at FF, so the ECO stage, which acted only on a negative slack,
kept it unchanged, and sign-off read +0.85 ps (``axi_awready`` into
``u_completion.axi_awvalid``). The ECO stage's 8 ps hold margin is what
the block leaves for a top that reads hold a few picoseconds worse, so the
stage now also repairs a hold slack under that margin (commit d9fc34a).
Run grade950c is run grade950b with that change, rebuilt from the routed
stage on.

The stage added 22 hold cells and routed 44 nets again, with no router or
antenna violation::

    before: func_fast  setup   208.35 tns       0.00  hold     2.87 tns       0.00 ps
    eco: 22 cells added, 0 resized, 0 removed, 0 moved, 44 nets routed again
    after: func_fast  setup   208.35 tns       0.00  hold     8.16 tns       0.00 ps

The whole sign-off run with ``--record`` on commit 3d58ed6 gives the
figures below beside run grade950b's.

================================= ============ ============
Figure                            grade950b    grade950c
================================= ============ ============
Sign-off setup at SS, ps          +52.2        +51.8
Sign-off hold, ps                 +0.85        +7.00
Sign-off cell_area_um2            4,977.44     4,978.7
Sign-off power_mw                 76.426       76.426
================================= ============ ============

The worst hold endpoint is now a lookup request register fed from
``xlt_req_vpn[13]`` at FF. Run grade950c's layout is the layout of
release 2.0.

6 Growth by path class
======================

``make area-by-class`` times each final layout at SS in functional mode on
its own extraction, takes the worst setup path of every endpoint, and gives
each standard cell the class of the first (worst) of those paths that
passes through it. A cell on none of them takes the worst path through its
outputs. Clock-tree and hold buffers are counted as rows of their own,
since neither is placed for setup. The run compared release 1.2 (run
eco-leaf, built from commit 95cd315, final DEF sha256 50f0672bf7afdcfc)
with run grade950c (commit 3d58ed6) using the script of commit 32a6c34, in
5.7 s at four threads. Each layout had 15,142 endpoints enumerated from
15,234 paths, and the endpoints left out have no constrained path. The
totals equal those of ``make area-by-kind``.

The classes of the plan's starting list and the three largest changes
among the other classes are listed below, with area in um2 and the SLVT
area of each class.

================================== ========== ========== ======== ========== ==========
Class                              1.2 area   2.0 area   Change   1.2 SLVT   2.0 SLVT
================================== ========== ========== ======== ========== ==========
rst_n                              468.05     527.36     +59.31   15.45      117.15
Slot drain count to head valid     31.35      39.18      +7.83    0.64       3.34
Inside the match array             1,825.50   1,794.74   -30.76   11.84      23.40
Match array to head arbiter        14.78      4.26       -10.53   0.34       0.00
Inside fetch                       331.99     325.00     -6.98    3.91       7.01
Registers to prefetch              49.11      39.02      -10.09   2.54       5.47
Fetch to prefetch                  27.16      34.50      +7.33    0.17       0.31
Head arbiter to match array        400.50     390.71     -9.78    0.22       2.16
Match array to decoder             32.64      24.82      -7.83    0.16       0.35
Other classes                      1,624.60   1,636.22   +11.62   0.78       11.22
Clock-tree buffers                 59.18      62.26      +3.08    0.00       0.00
Hold buffers                       71.79      62.75      -9.04    0.00       0.00
On no timed path                   35.43      37.89      +2.46    0.00       0.00
Total                              4,972.13   4,978.72   +6.59    36.06      170.41
================================== ========== ========== ======== ========== ==========

The reset paths account for the growth. Their class gained 273 cells and
59.3 um2, and its SLVT area rose from 15.5 to 117.2 um2, more than two
thirds of the block's SLVT area. The input budget of ``rst_n`` fell from
541 to 417 ps while the reset reaches every synchronous-reset flop, so the
repairs sized and swapped its distribution rather than any one path. The
other classes of the starting list lost cells and area beside release 1.2,
the slot drain count aside, and their Vt swaps cost no area. Which of the
new synthesis and the smaller repair removed those cells was not traced.
The cells on no timed path in functional mode are the scan-enable buffers
and tie cells. The full report, with every unit-to-unit class and the Vt
split, was read from the run's output folder and is not committed.
