.. ============================================================================
.. repair_buffers.rst
.. Need of the placement repair buffers, placed and final
.. ============================================================================

=============================
Repair buffers and their need
=============================

1 Run
=====

The placement stage of Willowherb-IQE leaves 1,097 repair cells in the
placed block: 365 buffers and 728 inverters named ``rebuffer`` and four
``load_slew`` buffers. The ``rebuffer`` cells come from the repair that the
timing-driven global placement runs and keeps (2.1% of the cell area),
and the stage's own ``repair_design`` and ``repair_timing -setup`` add no
more than five buffers after it (log excerpts in tools/, section 3).

The final layout holds 1,077 cells of the same kinds. The figures of this
record come from run recovery2, the layout of release 1.1 (commit 5b7a936,
placed DEF sha256 c126c455072d8b1d, final DEF sha256 64b7a4dea11ac41c),
with the SS parasitics of its whole sign-off run with ``--record`` (SPEF
sha256 283354d6ec84736f), on which the sign-off command passed. They were
made by ``make repair-need`` with four threads in about 15 minutes. The
same target on run recovery (commit 3763e19, final DEF sha256
ee72ffba45453442), which has the same placement, gave the same placement
figures and final figures within a few cells, and its figures are named
where they are quoted.

2 Method
========

The repair cells are grouped into trees. A tree starts at the pin that
drives its first repair cell and takes in every repair cell that its nets
reach. Each tree is taken out alone in a trial that is then taken back.
Its loads go to the root net. Loads behind an odd number of inverters go
to the input net of an inverting root, else to the output of another
inverter on the root net, else to one inverter of the tree, which then
stays for the polarity alone. Each trial counts the slew, capacitance and
fanout violations of the whole block and reads the setup slack through the
drivers of the nets that it changes.

A tree is needed for a limit when its removal adds a violation of that
limit. It is needed for setup when the slack through its drivers falls
below the aim and loses more than 0.1 ps. The aim is the placement setup
margin of 45 ps on the placed block and 0 ps on the final one. The placed
block is timed on placement estimates with ideal clocks. The final block is
timed at SS in functional mode on sign-off's SPEF, which is read before and
after the constraints, and the nets that a trial changes get placement
estimates of their own, read over the SPEF.

The trees that no single trial needs are then taken out all together. They
are also taken out one by one, least loss at the root first, and each stays
out only while no violation count grows and the setup slack stays at or
above the aim. The set that stays out is timed once more with fresh
estimates of every net that it changes. Its trees are removable together,
and the trees that the pass refused are not needed singly.

3 Placement reasons
===================

The table below gives the placed repair cells of run recovery2 by what the
removal of their tree alone breaks on the placed block.

=============================== ===== =====
Placement reason                Trees Cells
=============================== ===== =====
None found                      536   725
Slew                            92    214
Slew, capacitance and setup     19    114
Slew and setup                  10    20
Slew and capacitance            3     15
Capacitance and setup           6     6
Setup                           1     2
Capacitance                     1     1
Total                           668   1,097
=============================== ===== =====

Slew is the main reason. 363 cells in 124 trees keep the 320 ps slew limit,
136 cells in 29 trees the capacitance limits and 142 cells in 36 trees the
setup aim. No single trial found a reason for 725 cells. Taken out
together, their 536 trees give 90 slew violations and -89.08 ps setup slack
(section 5), so most of them guard against a sum of small losses.

4 Need on the final layout
==========================

The table below gives the repair cells of the final layout of run
recovery2 by what the removal of their tree breaks on sign-off parasitics.

========================================= ===== =====
Final need                                Trees Cells
========================================= ===== =====
Needed for slew                           87    195
Needed for slew, capacitance and setup    17    112
Needed for slew and setup                 5     14
Needed for slew and capacitance           3     10
Needed for capacitance and setup          7     7
Needed for setup                          3     4
Not needed singly                         6     12
Removable together                        572   723
Total                                     700   1,077
========================================= ===== =====

The next table follows each cell of run recovery2 from its placement reason
to its final need. The repairs of the clock tree stage took out 186 placed
cells and put in 166 others, and the later stages changed none.

=============================== ====== ========== ========== =========
Placement reason                Needed Not needed Removable  Gone by
                                       singly     together   the end
=============================== ====== ========== ========== =========
None found                      17     7          557        144
Slew                            162    0          20         32
Slew, capacitance and setup     110    0          1          3
Slew and setup                  11     3          3          3
Slew and capacitance            11     0          1          3
Capacitance and setup           6      0          0          0
Setup                           0      0          1          1
Capacitance                     1      0          0          0
Added after placement           24     2          140        0
Total                           342    12         723        186
=============================== ====== ========== ========== =========

A reason found at placement mostly holds to the end. Of the 372 placed
cells with one, 301 are still needed on the final layout, 42 are gone and
26 are removable together. Of the 581 cells without one that are still
there, 557 are removable together.

5 Joint trials
==============

The table below gives each block of run recovery2 with groups of trees
taken out together. The violations are counts of pins, and the setup slack and
TNS are those of the whole block.

================== ===== ===== ===== ========== ========== ===== ===
Trees out          Trees Cells Left  Setup (ps) TNS (ps)   Slew  Cap
================== ===== ===== ===== ========== ========== ===== ===
Placed, none       0     0     1,097 +115.78    0          0     0
Placed, all        668   1,097 152   -1,997.16  -2,048,285 5,569 30
Placed, unneeded   536   725   512   -89.08     -10,524    90    0
Placed, removable  531   715   521   +45.52     0          0     0
Final, none        0     0     1,077 +62.94     0          0     0
Final, all         700   1,077 188   -2,242.13  -2,155,544 5,102 31
Final, unneeded    578   735   515   -132.59    -3,015     15    0
Final, removable   572   723   526   +10.83     0          0     0
================== ===== ===== ===== ========== ========== ===== ===

No trial broke a fanout limit, because neither Liberty nor the constraints
set one. The cells left when every tree is out are the inverters kept for
polarity. The hold slack at SS did not move in any trial (-9.02 ps on the
placed block with ideal clocks and +9.65 ps on the final one).

6 Report lines
==============

The lines of this section are from the trials of run recovery. The largest
tree is the 43 cells of the reset, behind the port buffer of ``rst_n``.
Without it, one inverter kept, the port buffer drives 441 pins, and the
final block read 615 slew violations, one capacitance violation and
-2,229.75 ps setup slack::

    _49878_/A1                            320.00 4719.18 -4399.18 (VIOLATED)
    port_buffer_2782127/Y                  92.16  318.88 -226.72 (VIOLATED)

A typical slew tree is the six inverters behind ``_29212_``. Without five
of them the kept one drives 108 pins, and 39 pins read over the slew
limit::

    Pin                                    Limit    Slew   Slack
    ------------------------------------------------------------
    _37642_/A1                            320.00  450.01 -130.01 (VIOLATED)
    _37704_/A1                            320.00  450.01 -130.01 (VIOLATED)

A setup tree is the single buffer ``rebuffer1021`` behind ``remap1659``,
on the worst path of the block. Without it ``remap1659`` drives 60 pins,
and the path loses 152 ps::

    60   36.93  284.57  148.58  982.18 ^ remap1659/Y (AO21x2_ASAP7_75t_R)
                                -89.75   slack (VIOLATED)

7 Not checked
=============

Only setup at SS in functional mode was timed on the final block. Hold at
FF, the shift mode and the TT and FF corners were not checked. The two
``load_slew`` buffers on ``scan_en`` switch only in the shift mode, so
their need is unknown. The estimates that stand in for the changed nets'
wires were not compared with an extraction of the changed layout, and no
trial was legalized or routed. The wire capacitance check of the same
sign-off run failed its bar of 90% of nets within 15% of extraction on
every layer, which bounds how closely such estimates follow the wires.

The set that is removable together depends on the order of the one-by-one
pass, so it is one such set and not the largest. Its removal takes the
worst setup slack from +62.94 ps to +10.83 ps. The layout tool's timer
reads the final block's worst setup slack 0.26 ps below sign-off (+62.94
ps against +63.20 ps). On run recovery the gap was 5.70 ps (+62.34 ps
against +68.04 ps on the same endpoint), 4.6 ps of it in one arc of an
``OA331x1_ASAP7_75t_L`` cell on that path, which was not traced further.
Where the timer reads low, the setup need errs on the side of keeping
cells.

8 Conclusion
============

Of the 1,077 repair cells of the final layout, 342 in 122 trees are still
needed singly on sign-off parasitics. 331 of them keep the slew limit, 129
the capacitance limits and 137 the setup slack, and most keep more than
one. Twelve more are not needed alone but cannot go with the rest. The
other 723 cells in 572 trees could go together with every limit met at SS
in functional mode, leaving +10.83 ps setup slack, so what they buy there
is about 52 ps of setup slack. Cells with a reason at placement are mostly
still needed at the end, and nearly all of those without one that survive
to the final layout are removable. Most of them come from the repair that
the timing-driven global placement keeps. No repair cell was removed from
the layout of release 1.1 on the strength of this record, whose trials
were neither legalized nor routed and timed only setup at SS.
