.. ============================================================================
.. hold.rst
.. Hold buffer, area and power recovery of release 1.1
.. ============================================================================

==============================
Hold buffer recovery
==============================

1 Result
========

Release 1.0 (commit 648bc59, layout of run table2) spent 5,258 of its
39,247 instances on hold buffers. Run recovery2 (commit 5b7a936) routes
the same RTL, outline, constraints and placement with 869 hold cells. Its
whole sign-off run with ``--record`` gave SIGNOFF PASS in both modes at
both corners. Every figure of the table below comes from the whole sign-off
run of the layout named at the head of its column.

=========================== ================ ===================
Figure                      table2 (648bc59) recovery2 (5b7a936)
=========================== ================ ===================
Hold cells                  5,258            869
Instances without fill      39,247           34,782
cell_area_um2               5,314.25         4,956.98
power_mw (TT, workload)     68.776           68.445
Worst setup, ps             +77.6            +63.2
Worst hold, ps              +11.3            +5.9
Setup TNS, ps               0                0
Post-CTS slack within 60    1,960 (98.0%)    1,997 (99.9%)
ps, of the 2,000 worst
Global-route edges over     97               104
the adjusted capacity
=========================== ================ ===================

Sign-off figures of table2 are those of the whole run on commit b02b904,
and those of recovery2 come from the whole run with ``--record`` on commit
5b7a936. Hold cells and instances are counted by ``make
instance-counts``, kinds as in the record of the instance counts.

2 Diagnosis on release 1.0
==========================

``make hold-chains`` traces every chain of hold buffers in the final
database, from the first buffer after a cell that is not one to the pins
that the last ones drive, and times the worst path through each chain's
endpoint on sign-off's parasitics, one corner and one mode a session. Each
chain's hold check is split into the library hold time, the skew (capture
clock less launch clock, with the reconvergence credit), the delay of the
logic and of the chain's own buffers. Bare slack is the slack less the
chain's own delay, with the loads left as they are. The figures of this
section come from the layout of run table2 and the parasitics of its whole
sign-off run on commit b02b904 (10th percentile, median, 90th percentile,
in ps, at FF in functional mode).

=================== ====== ======= ============ ============= ============ ============
Class               Chains Buffers Hold time    Skew          Logic delay  Bare slack
=================== ====== ======= ============ ============= ============ ============
Scan input          2,014  2,071   8.0/9.8/10.1 6.3/12.1/17.8 36/40/42     2.7/8.1/12.7
Flop data input     474    1,557   6.7/6.9/7.9  17/21/25      11/16/77     -29/-22/52
Other logic only    349    894     7.7/50/50    17/21/22      34/68/79     -20/-13/1
Macro input         155    673     50/50/50     12/14/22      44/49/61     -29/-25/-18
Scan input and      20     63      7.1/7.2/9.6  0.1/2.4/12    28/29/38     -1/8.5/12
other logic
=================== ====== ======= ============ ============= ============ ============

The instance count record had most chains reach other logic as well. Its
trace read the points of each net's wires, ( x y ), as pins, which is
corrected. The findings below are grouped by cause.

2.1 Margin and padding
----------------------

The clock tree and routing stages repaired hold to 15 ps over the 10 ps
uncertainty, and the layout tool's repair pads ends that meet that margin
narrowly as well. Sign-off read the chain endpoints at a median of 24 ps
at FF. 1,948 of the 2,014 chains into scan inputs would meet hold at
sign-off without their buffer.

The margin needed was measured on the same netlist, the final database of
run table2, timed at FF once with the clock-tree stage's placement
estimate and once with sign-off's SPEF (``FLOW_DELAY=min FLOW_CORNER=ff``
of the endpoint slack table). For the 6,217 endpoints under 30 ps at
sign-off the estimate less sign-off is 0.17 ps at the median and 4.44 ps at
the 99th percentile, and 6.59 ps for the 1,061 endpoints under 20 ps. The
global-route estimate, timed the same way on the final database of run
hold-m5, reads 4.13 ps optimistic at the 99th percentile. These set the
hold rows of the margin table: 5 ps at the clock tree, 0 at global route,
and 8 ps in the ECO stage on extraction (section 2.6).

2.2 Slow corner
---------------

Every chain has its least slack at FF. At SS the chains into scan inputs
keep 64 ps at the 10th percentile and those into macro inputs 139 ps, so
the repair at SS added no buffer that FF did not need. Hold is still
repaired and signed off at both corners.

2.3 Chain order
---------------

Placement stitches the chains by location alone, so neighbours on a chain
sat on different clock leaves at almost every link, 12.1 ps apart at the
median at FF. A scan neighbour needs no buffer while clock-to-output (40
ps) covers hold time, uncertainty and skew, which left a bare slack of
8.1 ps at the median and 2.7 ps at the 10th percentile.

2.4 Macros
----------

The memories' clock pins hung on copies of the leaf driver nearest each
pin, fed from the same parent. The copy drives the 25 fF pin over a long
wire, so the memories were clocked 27 ps after the registers that feed
them at FF (capture 141.7 ps, launch 114.6 ps at the median), on top of
their 50 ps hold time at every corner. Their input setup paths had 92 ps
and more to spare at SS, so an earlier clock costs nothing.

2.5 Input ports
---------------

465 chains start at input ports, 257 of them on ``axi_rdata``. The port
budgets count from the register nearest the mean clock arrival, and the
registers that capture the ports are clocked 21 ps after it at the median
(many behind the clock gate of ``u_fetch``). With a minimum input delay of
0, each port needs about 30 ps of delay at FF. The constraints give these
budgets, so they stay.

2.6 Cell choice
---------------

Repair mixed BUFx2 (3,621) and BUFx4 (1,637). At FF and a small load a
BUFx2 gives 14.4 ps on 0.073 um2 and a BUFx4 19.5 ps on 0.102 um2, the same
delay for each um2 within 3%, so BUFx4 cost no area for the delay it gave.
The delay cells HB1xp67 to HB4xp67 give 13 to 35 ps on 0.058 to 0.102 um2,
twice a BUFx2's delay for each um2 at HB4xp67, but the platform's
don't-use list bars them with the other weak *xp* cells.

2.7 Port reference in the flow
------------------------------

Found on run hold-m7: sign-off read +0.22 ps on ``xlt_req_vpn[27]`` into
``u_match.u_lookup.request_vpn[27]`` where the ECO stage read +7.0 ps. The
reference register of the port budgets is chosen when the SDC is read.
Sign-off reads the SPEF first, the flow's stages read the SDC first, and
the same extracted layout then gives these input external delays at FF::

    spef_first:    0.0000  131.0105 v input external delay
    spef_first:              0.2242   slack (MET)
    sdc_first:     0.0000  139.1192 v input external delay
    sdc_first:               8.3329   slack (MET)

With the SDC read again after the wires, the ECO stage still read 2.6 ps
more than sign-off (+5.04 ps against +2.42 ps on run hold-m8), from the
two extractions and from a reference chosen over both corners where
sign-off chooses one a corner.

2.8 Post-CTS slack after the recovery
-------------------------------------

Found on run recovery (commit 3061b5c) by ``make check-slack``: post-CTS
slack foretold sign-off within 60 ps for only 1,533 of the 2,000 worst
endpoints (76.6%, against 98.0% on run table2). 455 endpoints in
``u_match.u_writeback_queue`` read over 60 ps better after the clock tree
than at sign-off::

    check_slack: post-CTS minus sign-off: median -9.2 ps, 10% -36.3 ps, 90% +89.4 ps, worst +131.9 ps
    u_match.u_writeback_queue.tc_ways[0][5]$_DFFE_PP_/D   246.6   114.7   +131.9

The same estimate on the final netlist instead of the post-CTS one gave
2,000 of 2,000 within 60 ps, so the estimate was not at fault. The worst
path, from ``u_match.u_tag_arb.wait_cycles[2][1]``, has the same cells at
both points, but eight of them went from SLVT to LVT or RVT, or to a
smaller size, between the clock tree and sign-off. No setup path failed at
global route, yet the routing stage's setup repair resized 554 cells on
paths that met, 401 of them to another Vt, for area (log excerpts in
tools/, section 3).

The repair of the routing and ECO stages now changes the cells of failing
paths alone (option in the setup hook of tools/). Rebuilt so on the
placement and clock tree of run recovery (run recovery2), 1,997 of 2,000
endpoints lie within 60 ps.

2.9 Repair buffers and power
----------------------------

The repair buffers that placement adds are the subject of the record of
the repair buffers. The power split of release 1.0 is in the record of the
power split, and that of the recovered layout in section 5.

3 Fixes
=======

Each fix below went into the flow at its cause.

============================================== ========== =========================================
Fix                                            Commit     Cause (section)
============================================== ========== =========================================
Hold rows of the margin table: 5, 0 and 8 ps   09a03a2,   margin and padding (2.1), port reference
                                               efbff07    (2.7)
Hold repair keeps nothing in hand past the     4e2b44b    padding past the margin (2.1)
margin (hook in tools/)
Macro clock pins fed four levels above their   215be54    macros clocked after their sources (2.4)
nearest leaf
Scan chains reordered by clock leaf at the     a59f857    chain order (2.3)
clock-tree stage
SDC read again after each stage's wires        4faaed2    port reference (2.7)
HB*xp67 delay cells free for hold repair alone e1aaea9    cell choice (2.6)
Setup repair after the clock tree changes the  d1a5fd9,   post-CTS slack (2.8)
cells of failing paths alone (hook in tools/)  5b7a936
============================================== ========== =========================================

The chain order, the macro clock and the margins were judged at the clock
tree stage, by its hold buffer count and slack, before routing. The setup
repair option was judged by ``signoff run --only slack,power`` and ``make
check-slack`` on a layout rebuilt from the same clock-tree database.

4 Runs
======

Runs hold-m5 to hold-m9 routed the placement of release 1.0 (3_place DEF
sha256 c126c455, unchanged) in a build of their own, each with the fixes
of the run before and those named in its row. They ran on the working
tree ahead of the commits of section 3, so only runs recovery and
recovery2 are named by a commit. Slacks of the stages are the layout
tool's own. Sign-off's come from ``signoff run --only slack`` (and power
for hold-m7) for runs hold-m5 to hold-m9, and from whole runs with
``--record`` for runs recovery and recovery2.

============= ================================ ===== ====== ======= ======= ======== ======== ========
Run           Change                           Hold  Insts  CTS     Final   Sign-off Sign-off Overflow
                                               cells        hold FF setup   setup    hold     (edges)
============= ================================ ===== ====== ======= ======= ======== ======== ========
table2        release 1.0                      5,258 39,247 +15.00  +73.79  +77.6    +11.3    97
hold-m5       hold margins 5/5/5               3,712 37,706 +6.76   +83.97  .        .        106
hold-m6       macro clock 4 levels up, route 0 3,210 37,202 +7.08   +57.69  .        .        77
hold-m7       hold hook, scan order by leaf    1,573 35,486 +5.05   +46.99  +61.7    +0.2     788
hold-m8       SDC read again after the wires   1,623 35,536 +5.05   +44.41  +59.9    +2.4     127
hold-m9       HB delay cells, ECO margin 8     865   34,778 +5.07   +49.28  +68.0    +5.9     100
recovery      hold-m9 on commit 3061b5c        865   34,778 +5.07   +49.28  +68.0    +5.9     100
recovery2     setup repair of failing paths    869   34,782 +5.07   +48.65  +63.2    +5.9     104
              alone after the clock tree
============= ================================ ===== ====== ======= ======= ======== ======== ========

Run hold-m7's sign-off power was 68.684 mW. Final setup is the finishing
stage's slack on the layout tool's extraction, which reads 12 ps under
sign-off on the worst register path (record of the views' timing). Run
recovery gave the same final DEF as hold-m9 (sha256 ee72ffba45453442).
Run recovery2 kept run recovery's placement and clock-tree databases (CTS
DEF sha256 ff639bc5) and gave the final DEF sha256 64b7a4dea11ac41c,
which commit 5b7a936 and every later commit rebuild. Its hold cells and
setup figure differ from run recovery's because the routing stage no
longer resizes cells on paths that meet.

Placement's setup margin was also tried at 50 ps in place of 45 (run
place-m50, working tree of commit 3763e19). No endpoint was under either
margin, yet repair then resized 6,250 cells, 5,241 of them to another Vt,
added 65 buffers and raised the stage's worst slack from +115.8 to
+152.2 ps. The margin table's difference for placement (+52.6 ps on run
recovery2, over the 45 ps margin) is therefore not the estimate's
optimism alone: the clock-tree stage resizes for area down towards its own
margin and gives back the slack that placement leaves. A larger placement
margin raises the placement slack with it, so the margin stays at 45 ps,
and the run was not taken further.

5 Recovered layout
==================

The figures of this section come from run recovery2 (commit 5b7a936) and
its whole sign-off run with ``--record``. Sign-off passed in both modes at
both corners. Its worst slacks are listed below, in ps.

======= ========================== ========================================
Corner  Setup, functional mode     Hold, either mode
======= ========================== ========================================
SS      +63.2                      +8.7
TT      +220.4                     +8.4
FF      +295.4                     +5.9
======= ========================== ========================================

The worst setup path at SS now runs between registers, from
``u_match.g_slot[1].u_slot.drain_count[0]`` into ``u_decode.valid_q[2]``,
where that of run table2 came from ``rst_n`` (``make worst-paths``)::

    +63.2 ps  register to register   u_match.g_slot[1].u_slot.drain_count[0]$_SDFFE_PP0P_/QN -> u_decode.valid_q[2]$_SDFFE_PP0P_/D
     +5.9 ps  register to register   u_decode.g_head[9].sync_q$_DFF_P_/QN -> u_head_arb.stage_pred_queue[9]$_SDFF_PP0_/D

5.1 Hold cells
--------------

``make hold-chains`` gives the chains that remain, by the class of their
endpoint, as listed below (FF, functional mode, 10th percentile, median and
90th percentile in ps).

================= ====== ===== ============ ============== ================
Class             Chains Cells Slack        Skew           Bare slack
================= ====== ===== ============ ============== ================
Flop data input   467    786   10/18/137    8.4/26.7/29.9  -34/-29/63
Other logic only  34     46    12/15/24     7.0/25.3/30.3  -32/2.0/3.5
Scan input        31     37    9.7/18/25    13/27/36       -13/-2.2/3.4
================= ====== ===== ============ ============== ================

453 of the 532 chains start at input ports, the rest at registers. Of the
869 hold cells, 767 are delay cells (206 HB1xp67, 72 HB2xp67, 237 HB3xp67
and 252 HB4xp67) and 102 are buffers (82 BUFx2 and 20 BUFx4), as the
kit hand-off's use list counts them. No chain into a macro input remains.
Without their own buffers, 12 of the 467 chains into flop data inputs, 16
of the 34 into other logic and 13 of the 31 into scan inputs would still
meet hold in every scene, loads left as they are.

5.2 Power
---------

Sign-off's power fell from 68.776 mW to 68.445 mW. ``make power-split``
gives the split below, in mW at TT on the locked workload, for release 1.0
(run table2, whole sign-off run of commit b02b904) and for run recovery2.
Each row is internal, switching and leakage power together.

==================== ========= ========== ======== =========
Kind                 table2    recovery2  Change   Share of
                     (mW)      (mW)       (mW)     recovery2
==================== ========= ========== ======== =========
Clock-tree buffers   1.251     1.259      +0.008   1.84%
Registers            2.331     2.324      -0.007   3.39%
Clock gates          0.018     0.018      0.000    0.03%
Logic                0.375     0.381      +0.006   0.56%
Hold buffers         0.406     0.091      -0.315   0.13%
Repair buffers       0.154     0.145      -0.009   0.21%
Port buffers         0.191     0.178      -0.013   0.26%
Scan-enable buffers  0.001     0.000      -0.001   0.00%
Macros, Liberty      29.049    29.049     0.000    42.44%
Macros, assumed      35.000    35.000     0.000    51.14%
Total                68.776    68.445     -0.331   100.00%
==================== ========= ========== ======== =========

Of the recovered power, 0.315 mW is the hold buffers'. Internal power was
30.401 mW, switching 1.484 mW and leakage 1.560 mW, against 30.660, 1.553
and 1.562 mW for release 1.0.

6 Not checked
=============

Runs hold-m5 to hold-m9 had no whole sign-off run. The hold margin of the
clock tree was measured on run table2's netlist, and that of global route
on run hold-m5's, each once. The chains that remain start mostly at input
ports, where the port budgets decide the delay, and no clock-tree change
for the registers that capture them was tried. The delay cells are free
only within hold repair, and no other step was seen to keep or resize them.
The setup repair option after the clock tree was judged on one layout. Its
effect on a block whose routed setup fails, where the option narrows what
repair may change, was not tried. Placement's setup margin is 7.6 ps
under the difference that the margin table measures (section 4).
