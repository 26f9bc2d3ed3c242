.. ============================================================================
.. technology.rst
.. Technology set-up and kit hand-off for the next blocks
.. ============================================================================

==================================
Willowherb-IQE technology hand-off
==================================

1 Technology set-up
===================

The block is built on the ASAP7 platform of the installed open flow
($FLOW_HOME/platforms/asap7). ``make tech`` runs flow/scripts/tech_setup.tcl,
which generates build/tech from that platform at build time: the Liberty of
every corner, uncompressed into build/tech/lib, tech.tcl, which every step
sources, and rc.tcl with the wire values for estimation. No kit file is
copied into the repository. The generator stops with an error on a missing
kit file, a routing layer that the technology LEF lacks, a don't-use pattern
that matches no cell, and a line of the RC table that it does not read.

1.1 Taken from the kit
----------------------

The set-up and the steps take the kit files listed below, unchanged.

==================== ========================================== ==================================
Item                 Files                                      Use
==================== ========================================== ==================================
Cell Liberty         NLDM groups AO, INVBUF, OA, SEQ and        every step; LVT is read first and
                     SIMPLE for LVT, RVT and SLVT, at SS, TT    sets the time unit (ps)
                     and FF (45 files)
Macro Liberty        fakeram_256x64, fakeram7_64x256,           appended to each corner's list
                     fakeram7_128x64, fakeram_32x46, typical
                     view only
Technology LEF       asap7_tech_1x_201209.lef                   layers, vias and the routing-layer
                                                                list
Cell LEF             asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef     placement and routing
Macro LEF            one for each fakeram above                 placement and routing
Tracks               openRoad/make_tracks.tcl                   floorplan
RC values            setRC.tcl                                  estimation while no fitted table
                                                                exists
Extraction rules     rcx_patterns.rules                         extraction of the views and of the
                                                                RC fit, and the layout tool's
                                                                estimates
Don't-use list       the entries of DONT_USE_CELLS in           start of the set-up's list, which
                     config.mk, written into the set-up         ``make kit-handoff`` compares with
                                                                config.mk (cells/use.txt)
==================== ========================================== ==================================

1.2 Removed or tightened
------------------------

The set-up removes or tightens the kit's choices as listed below, each for
the reason given.

======================== ================== =====================================================
Rule                     Steps              Reason
======================== ================== =====================================================
``*x1p*_ASAP7*``,        all                kept from the platform's list; hold repair alone may
``*xp*_ASAP7*`` barred                      use the delay cells ``HB1xp67`` to ``HB4xp67``, which
                                            give twice a ``BUFx2``'s delay for each um2
``ICG*`` barred          all                the RTL instantiates its own clock gates, which stay;
                                            no tool may add more
``DFFHQx4*`` barred      all                it has a Q output and no scan twin, so the scan swap
                                            after the floorplan could not replace it
``DFFLQ*``,              all                the design has rising-edge registers only; falling
``DFFASRHQN*`` barred                       flops would split the scan chains by edge, and the
                                            set-reset flop has no scan twin
``DHL*``, ``DLL*``       all                no latches; the chains stay inside one clock, so no
barred                                      lockup latch is needed
``SDF*`` barred          synthesis          the scan swap after the floorplan places the scan
                                            flops
``DFFHQNx*`` of RVT      synthesis          registers are mapped on the first Vt, as the clock
and SLVT barred                             tree is; the layout steps may resize them, and
                                            6,667 of 6,773 registers of run recovery2 are RVT
Clock tree cells         clock tree         buffers (``BUFx*``) and inverters (``INVx*``,
                                            ``CKINVDCx*``) of LVT with x4 drive and up
Tie, tap and fill        all                LVT ``TIEHIx1``, ``TIELOx1``, ``TAPCELL``,
                                            ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to
                                            ``DECAPx10``; the fill step offers each filler in
                                            every Vt, since a gap takes the implant of the cells
                                            beside it
Signal routing           routing            M2 to M7, M1 only inside cells and at pins, under
                                            the limit's top layer M7
Clock routing            clock tree         M4 and up
Grid layers              floorplan          M8 and M9, for the supply grid only
======================== ================== =====================================================

Three entries do not tighten. The layout steps leave ``SDF*`` out of their
list, which the platform bars, so that repair can size the scan flops that
the swap puts in. The fitted RC table (section 3) takes the place of the
platform's estimate values in rc.tcl. It changes estimation only: the
extraction rules, which sign-off and the views use, are the kit's own.

The third is the set of delay cells ``HB1xp67`` to ``HB4xp67``, which the
set-up frees for hold repair although the platform's ``*xp*_ASAP7*`` entry
bars them with every other fractional-drive cell. The platform's
configuration gives easing congestion as the reason for that entry. The
delay cells are 0.216 to 0.378 um wide (a ``BUFx2`` is 0.27 um), and
hold repair alone may place them, mostly at the input ports. The figures
below are from release 1.1 (run recovery2, layout of commit 5b7a936),
which holds 767 of them.

========================== ==============================================================
Item                       Result
========================== ==============================================================
Global route               104 gcell edges over the adjusted capacity after repair, each
                           with free tracks left; none of the 767 delay cells lies within
                           0.6 um of one (524 other cells do)
Detailed route             0 violations
Antenna                    0 net and 0 pin violations after detailed route and after the
                           ECO stage
Sign-off                   routing, antenna, drc and lvs passed in the whole run with
                           --record on commit 5b7a936 (SIGNOFF PASS)
========================== ==============================================================

The congestion that the platform's entry guards against was not seen
around the delay cells on this block, so the set-up keeps them free. This
rests on one layout, and a block that places them in its crowded regions
may see otherwise.

2 Cell lists
============

``make kit-handoff`` writes the set-up's lists into the cells folder of the
hand-off, one cell or pattern a line, as tabulated below.

==================== ==================================================================
File                 Contents
==================== ==================================================================
dont_use.txt         patterns barred at every layout step (8)
synth_dont_use.txt   the same with ``SDF*`` and the registers off the first Vt (11)
cts_buffers.txt      LVT buffers of x4 and up, from ``BUFx4f`` to ``BUFx24`` (10)
cts_inverters.txt    LVT inverters of x4 and up, ``INVx*`` and ``CKINVDCx*`` (16)
tie_cells.txt        ``TIEHIx1`` and ``TIELOx1`` of LVT
tap_cells.txt        ``TAPCELL`` of LVT
fill_cells.txt       LVT fillers and decaps, offered by the fill step in every Vt
vt_order.txt         LVT, RVT, SLVT; the first gives registers and clock cells
use.txt              the cells of each kind that the routed block holds
==================== ==================================================================

Port and hold buffers are set by the steps, not by the set-up. The clock
tree step puts a ``BUFx2`` of the first Vt at every input that switches,
except ``clk``, ``ring_clk`` and ``scan_en``, and sets it do-not-touch. Hold
repair chooses its buffers among the cells that the don't-use list allows
and the delay cells, which the set-up lists as hold_delay_cells and frees
for hold repair alone.

2.1 Use on the routed block
---------------------------

The cells of each kind in the final netlist of run recovery2 (layout of
commit 5b7a936), as ``make kit-handoff`` counts them, are listed below.

==================== ================================================================
Kind                 Cells
==================== ================================================================
Port buffers         447 ``BUFx2`` LVT
Hold buffers         767 delay cells (206 ``HB1xp67``, 72 ``HB2xp67``, 237
                     ``HB3xp67``, 252 ``HB4xp67``), 82 ``BUFx2`` and 20 ``BUFx4``,
                     all RVT
Clock tree           365 LVT buffers from ``BUFx4`` to ``BUFx16f`` and 3 inverters
Registers            6,667 RVT, 104 LVT and 2 SLVT scan flops (``SDFHx1`` to ``SDFHx4``)
Clock gates          64 ``ICGx1`` RVT, instantiated by the RTL
Tie cells            3 ``TIEHIx1`` LVT and 31 ``TIELOx1`` RVT
Taps                 3,547 ``TAPCELL`` LVT
Fill and decap       54,657 in all three Vt
==================== ================================================================

2.2 Vt rules
------------

Synthesis mixes LVT, RVT and SLVT for logic and maps every register to LVT.
The clock tree, the port buffers, the tie, tap and fill cells of the set-up
are LVT. SLVT is limited to 35% of the instances, which ``make
check-counts`` checks at placement, after the clock tree and on the final
block. It counts every instance but the fill and decap cells, so the taps
and the 12 macros are included. The final block of run recovery2 holds
379 SLVT cells among 34,782 such instances (1.09%), as ``make
check-counts`` gives it on commit 5b7a936. Release 1.0 (run table2) held
428 of 39,247, counted the same way.

The register rule holds in synthesis only. The layout steps' list does not
bar the scan flops of RVT and SLVT, and placement repair moved 6,238 of the
6,773 registers off LVT (run table2, whose placement run recovery2 keeps).
The final block of run recovery2 keeps 104 on LVT, and sign-off was met
with the registers so. Synthesis also took its tie-low
cells from RVT. A next block that wants the register rule at every step
must add ``SDFH*`` of RVT and SLVT to dont_use.txt.

3 RC table
==========

``make rc-fit`` fits per-layer resistance and capacitance to OpenRCX
extraction of the routed block with the kit's rules and writes
flow/rc_fitted.tcl, whose header names the layout it was fitted on. The
set-up reads the table in place of the platform's setRC.tcl while it
exists, and every estimate of the flow comes from it. Each layer has a
plain capacitance and two factors (``layer_crowding``) that scale it for a
lone and a crowded wire, which the layout tool's global-route estimate
applies through the estimate hook in tools/. A tool that has no such split
can take the plain values, which are the mean over this block. The
placement wire values are fitted with each net weighted by its length. The
hand-off takes the table and the report of the fit as ``make rc-fit`` wrote
them.

The table of the hand-off was fitted on the layout of run table (commit
b6bda1b, DEF sha256 9014f1603ac2ba0c). Its report gives the figures below.

======================================= =====================================
Figure                                  Value
======================================= =====================================
Nets fitted                             6,150 signal and 346 clock nets of
                                        10 um or more
Layers fitted                           M2 to M7 and vias V1 to V6; M1 and V7
                                        keep the platform's values
Nets a layer                            94 (M2) to 976 (M5)
Lone and crowded factors                0.48 to 0.68 and 1.58 to 2.13, with
                                        28% to 35% of each layer's length
                                        crowded
Signal wire, placement estimate         28.8 ohm and 0.159 fF a micron
Global-route estimate, platform values  median error +5.9%, 90% of nets
                                        within 39.7%
Global-route estimate, fitted values    median error +0.0%, 90% of nets
                                        within 20.5%
======================================= =====================================

The per-layer values and their change from the platform's are those of
rc/rc_fit.rpt in the hand-off.

With the table the post-CTS slack of the 2,000 worst endpoints lies within
60 ps of sign-off for 99.9% of them (1,997, run recovery2, commit 5b7a936),
which meets the specification's bar. This holds only while the stages
after the clock tree leave the cells of paths that meet as they are (the
setup hook in tools/): with repair at global route resizing 554 such cells
for area, the same layout gave 76.6%. The wire capacitance correlation
still fails on every layer from M2 to M7 (``make check-wirecap``, run
recovery2): 71.9% to 83.2% of the nets lie within 15% against 90%,
because the coupling that detailed routing gives a wire is not known from
the global routes. A next block
should expect the same spread. The record of the estimates gives the
attempts.

4 Margin table
==============

flow/margins.tcl holds the margin of each stage above the uncertainty of
the constraints, one row for each stage and check with its reason: setup
margins on top of the 35 ps setup uncertainty, and hold margins on top of
the 10 ps hold uncertainty. A hold margin is the slack at which the stage's
hold repair stops. ``make margin-table`` measures each stage's worst setup
slack in functional mode at SS, and its worst hold slack at FF over both
modes, from its log under build/iqe, and sign-off's from the whole sign-off
run's report, after checking that sign-off read the same layout and
netlist. It writes flow/margins_measured.txt. A positive difference is
optimism of the stage, which its margin must cover.

The figures of run recovery2 (layout of commit 5b7a936, whole sign-off
run with ``--record`` on the same commit, sign-off setup slack +63.20 ps
and hold slack +5.85 ps) are listed below, in ps.

=============== ===== ======== ============ ============ ============ =====================================
Stage           Check Margin   Stage slack  Difference   Margin left  Reason of the margin
=============== ===== ======== ============ ============ ============ =====================================
Synthesis       setup 90       +58.46       -4.74        +94.74       wires by fan-out, ideal clocks, no
                                                                      scan mux or hold buffers yet
Floorplan       setup 70       +46.80       -16.40       +86.40       scan flops in, timed with ideal
                                                                      clocks and no wires, before any
                                                                      buffering
Placement       setup 45       +115.78      +52.59       -7.59        Steiner wires on the placement
                                                                      values of the fitted RC table, clock
                                                                      still ideal
Clock tree      setup 25       +45.22       -17.98       +42.98       propagated clock; estimated against
                                                                      extracted parasitics remains
Global route    setup none     +42.38       -20.81       -            after repair
Final           setup none     +48.65       -14.55       -            on the block's own extraction
Clock tree      hold  5        +5.07        -0.78        +5.78        placement wires, 99% of the
                                                                      endpoints near a miss within 4.4 ps
Global route    hold  0        +0.50        -5.35        +5.35        within 4.1 ps of extraction at 99%
                                                                      of the endpoints; the ECO stage pads
                                                                      what still misses
ECO             hold  8        +8.34        +2.49        +5.51        extraction and port budgets 2.6 ps
                                                                      optimistic; about 5 ps left for a top
=============== ===== ======== ============ ============ ============ =====================================

The synthesis and floorplan slacks are timed with the margin inside the
uncertainty (-31.54 ps and -23.20 ps) and listed with the margin added
back. The floorplan times the scan netlist after its checkpoint is written,
and repairs nothing. No cell is placed yet, so the nets have no wires, and
the high-fanout nets are not yet buffered.

The placement margin is 7.59 ps short of the measured difference, which is
not the estimate's optimism alone. No endpoint was under the margin at
placement, and the clock-tree stage resizes cells for area down towards its
own margin (6,321 cells on run recovery2), which gives back the slack that
placement leaves. With a margin of 50 ps, placement resized 6,250 cells on
paths that met and its slack rose to +152.2 ps (run place-m50), so a larger
margin raises the difference with it. The clock tree came out 17.98 ps
pessimistic, which matches the post-CTS slack correlation of the same run,
whose median lies 25.3 ps under sign-off. Each difference compares worst
slacks, which may lie on different paths at each stage. The final stage is
14.55 ps under sign-off on the worst path between registers because its
extraction puts more capacitance on the wires (9.1% more on run table2,
see the record of the view timing in runs/). These figures come from one
block and one run, and a next block can lower its margins only after
measuring its own table.

The hold margins were set from endpoint-by-endpoint comparisons of each
stage's estimate with sign-off's parasitics on the same netlist at FF (the
record of the hold recovery in runs/). On run recovery2 each stage's hold
repair ended within 0.5 ps above its margin, and sign-off read
+5.85 ps, which is left for a top where hold reads a few picoseconds worse
than in the block alone.

4.1 Repair options
------------------

Two options of the layout tool's repair, set in hooks in tools/, are part
of the margins' meaning. Hold repair stops at the margin and pads no end
that meets it narrowly, and setup repair after the clock tree changes only
the cells of failing paths. Without the second, the routing stage resized
cells on paths that met for area, and post-CTS slack no longer foretold
sign-off (section 3). A next block with another layout tool must check
that its repair does the same.

5 Hand-off folder
=================

``make kit-handoff`` gathers the files below into build/handoff, with a
MANIFEST of their sha256 sums, the commit and the layout. It fails if a file
is missing or if the report of the fit does not say that it wrote
flow/rc_fitted.tcl, and notes a margin table measured on another layout
than the build's.

============================== ================================================
File                           Contents
============================== ================================================
technology.rst                 this document
tech/tech.tcl                  the set-up as generated on this machine, with
                               its absolute paths
tech/rc.tcl                    the wire values that the set-up gave the steps
tech/tech_setup.tcl            the generator, to run against a next block's kit
cells/\*.txt                   the cell lists and their use (section 2)
rc/rc_fitted.tcl               the fitted RC table
rc/rc_fit.rpt                  the report of its fit
margins/margins.tcl            the margin table with its reasons
margins/margins_measured.txt   the measured differences (section 4)
MANIFEST                       sha256 sums, commit and layout
============================== ================================================

``make check-handoff-fail`` runs the margin table on a sign-off report of
another layout and on a floorplan or placement log without its slack, the
cell lists on a missing netlist and on a netlist with an instance of an
unknown master, and the hand-off on a report of another RC table, and each
must fail with its own message.
