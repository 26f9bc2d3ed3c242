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
twelve macros) to 39,247 routed, fill cells left out. ``make
instance-counts`` counts each kind in the synthesized netlist and in each
stage's DEF. The figures below are those of run table2 (commit 99f334c).

====================== ========= ========= ======= ======= ======= =======
Kind                   Synthesis Floorplan Place   CTS     Route   Final
====================== ========= ========= ======= ======= ======= =======
Logic                  21,397    21,397    21,446  21,445  21,445  21,445
Flops                  6,773     6,773     6,773   6,773   6,773   6,773
Clock gates            64        64        64      64      64      64
Macros                 12        12        12      12      12      12
Clock-tree buffers     0         0         0       368     368     368
Scan-enable buffers    0         0         232     232     232     232
Hold buffers           0         0         21      4,766   5,258   5,258
Repair buffers         0         0         1,097   1,100   1,101   1,101
Port buffers           0         0         0       447     447     447
Taps                   0         3,547     3,547   3,547   3,547   3,547
Fill                   0         0         0       0       0       53,941
Without fill           28,246    31,793    33,192  38,754  39,247  39,247
====================== ========= ========= ======= ======= ======= =======

Kinds are told apart by master (fill, taps, macros, clock gates, flops) and,
for buffers and inverters that later stages add, by the name prefix that
each step gives them. Logic that repair remaps or clones keeps the logic
kind, which is why it rises by 49 cells at placement.

2 Where the growth comes from
=============================

Of the 11,001 instances added after synthesis, hold buffers are the largest
share (5,258), then the taps (3,547), the repair buffers of placement
(1,101), the port buffers (447), the clock trees (368) and the scan enable
tree (232).

``make instance-counts`` also traces the hold buffers of the final DEF,
following each chain of them to its loads. The chains of run table2 are
listed below by the loads that they reach.

================================================= ====== =======
Loads of the chain                                Chains Buffers
================================================= ====== =======
A scan input, with other logic on the same net    2,034  2,134
A flop data input, with other logic               474    1,557
Other logic only                                  349    894
A macro input, with other logic                   155    673
================================================= ====== =======

About 2,100 of them sit on the scan paths, where each scan flop's output
drives the next flop's scan input on the same clock with little logic
between, and hold is timed in shift mode at both corners. Chains into the
macro inputs average more than four buffers each, in line with the hold
time that the memories' views ask at every corner. 2,129 of the 3,012
chains start at a flop, 55 at an input port and the rest at logic.

3 Not checked
=============

The split by name prefix relies on the naming of the layout tool's steps.
A buffer that a step named otherwise would count as logic. Why each hold
chain is as long as it is was not analysed path by path.
