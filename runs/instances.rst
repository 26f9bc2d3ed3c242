.. ============================================================================
.. instances.rst
.. Instance count by kind at each stage
.. ============================================================================

==========================
Instance count by stage
==========================

1 Counts
========

The block grows from 28,246 instances in synthesis (28,234 cells and the
twelve macros) to 34,782 routed, fill cells left out. ``make
instance-counts`` counts each kind in the synthesized netlist and in each
stage's DEF. The figures below are those of run recovery2 (commit
5b7a936), the layout of release 1.1.

====================== ========= ========= ======= ======= ======= =======
Kind                   Synthesis Floorplan Place   CTS     Route   Final
====================== ========= ========= ======= ======= ======= =======
Logic                  21,397    21,397    21,446  21,393  21,393  21,393
Flops                  6,773     6,773     6,773   6,773   6,773   6,773
Clock gates            64        64        64      64      64      64
Macros                 12        12        12      12      12      12
Clock-tree buffers     0         0         0       368     368     368
Scan-enable buffers    0         0         232     232     232     232
Hold cells             0         0         21      768     832     869
Repair buffers         0         0         1,097   1,077   1,077   1,077
Port buffers           0         0         0       447     447     447
Taps                   0         3,547     3,547   3,547   3,547   3,547
Fill                   0         0         0       0       0       54,657
Without fill           28,246    31,793    33,192  34,681  34,745  34,782
====================== ========= ========= ======= ======= ======= =======

Kinds are told apart by master (fill, taps, macros, clock gates, flops) and,
for buffers, inverters and delay cells that later stages add, by the name
prefix that each step gives them. Logic that repair remaps or clones keeps
the logic kind. It rises by 49 cells at placement and falls by 53 at the
clock tree stage, where repair rebuilds cones of logic and the scan
reorder removes the buffers that fed only scan inputs.

Release 1.0 (run table2, commit 99f334c) had, at the final stage, 21,445
logic cells, 5,258 hold buffers, 1,101 repair buffers and 39,247 instances
without fill, with the other kinds as above.

2 Hold cells
============

``make instance-counts`` also traces the hold cells of the final DEF,
following each chain of them to its loads. The chains of run recovery2 and
of run table2 are listed below by the loads that they reach.

============================ ========== ========= ========== =========
Loads of the chain           Chains     Cells     Chains     Cells
                             recovery2  recovery2 table2     table2
============================ ========== ========= ========== =========
A flop data input            467        786       474        1,557
Other logic only             34         46        349        894
A scan input                 31         37        2,014      2,071
A macro input                0          0         155        673
A scan input and other logic 0          0         20         63
============================ ========== ========= ========== =========

Of the 869 hold cells of run recovery2, 767 are delay cells (HB1xp67 to
HB4xp67) and 102 are buffers. The chains that remain mostly start at input
ports, whose budgets count from the mean clock arrival (record of the hold
recovery).

3 Not checked
=============

The split by name prefix relies on the naming of the layout tool's steps.
A buffer that a step named otherwise would count as logic.
