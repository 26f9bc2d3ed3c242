.. ============================================================================
.. integration.rst
.. Integration notes for the hardened block
.. ============================================================================

==============================
Willowherb-IQE integration
==============================

1 Block
=======

``iqe_top`` is delivered as one hardened ASAP7 block of 188.136 um by
125.424 um (23,596.8 um2), 1.5 times as wide as it is high, with the wide side
north. Signals use M1 to M7, and the supply grid uses M8 and M9. The core
clock runs at 950 MHz (1.052 ns) and the ring clock at 200 MHz.

The figures in these notes are those of release 2.1, from run tagport
(layout of commit 32c45d8, final DEF sha256 532c3b5c03e254b6) and the whole
sign-off run with ``--record`` on commit 7940d35, whose figures the
sign-off record holds. The pins, the outline and the supply straps are those
of release 1.0, and the abstract is that of release 1.2. Section 9 gives
what release 2.1 changes for a top that holds release 2.0, section 7 what
release 2.0 changed for a top that holds release 1.2, and section 8 what
release 1.2 changed.

2 Hand-off views
================

``make views`` writes the views below into build/iqe/views from the final
database, and ``make gds`` (which ``make views`` also runs) writes the GDS
into build/iqe/7_gds. None of them is committed. For release 2.1 each view
of the table is rebuilt from the layout of run tagport, and the abstract
comes out equal to release 1.2's. Each corner is timed in a session of its
own, with only that corner's Liberty loaded, from copies of the constraints
without ``set_driving_cell``, so that no input buffer of the block's own
constraints is counted into the timing models.
With several corners loaded, a fast model would take the slow corner's
clock-to-output and hide hold misses at the top. ``make model-corners``
reads the three models of run tagport and finds every clock-to-output
arc falling from SS to TT to FF (882 arcs of 441 output pins, each read at
nine points of the range that the corners share). The TT delays are 0.714
of the SS delays at the median and the FF delays 0.552, from 0.453 to
0.704.

==================== ============ ============================================
File                 Target       Contents
==================== ============ ============================================
iqe.gds              make gds     layout, with the fakeram macros as black
                                  boxes
iqe.lef              make views   abstract with pins, supply pins on M9, and
                                  each layer in use closed (section 8)
iqe.v                make views   routed netlist for timing, without fill,
                                  decap and tap cells
iqe_pg.v             make views   routed netlist with supply connections and
                                  every cell, for layout versus schematic
iqe.spef             make views   extracted parasitics (the kit has one set
                                  of extraction rules for every corner),
                                  heavier than sign-off's (section 2.2)
iqe_ss.lib           make views   timing model at SS
iqe_tt.lib           make views   timing model at TT
iqe_ff.lib           make views   timing model at FF
iqe_func_ss.sdc      make views   functional constraints at SS, and likewise
                                  iqe_func_tt.sdc and iqe_func_ff.sdc
iqe_shift_ss.sdc     make views   scan shift constraints at SS, and likewise
                                  iqe_shift_tt.sdc and iqe_shift_ff.sdc
==================== ============ ============================================

The fakeram macros have no layout in the kit. The GDS holds their
abstracts only, so the top's merge must supply their layouts.

2.1 Corners
-----------

The corners of each timing model are listed below. The fakeram macros have a
typical view only, so every model times them from that view with the 10%
derate of the constraints (late 1.10, early 0.90). The standard cells carry
the 5% derate in both directions.

=========== ========================= =======================================
Model       Standard cells            Macros
=========== ========================= =======================================
iqe_ss.lib  SS, 0.63 V, 100 C         TT, 0.70 V, 25 C, derated
iqe_tt.lib  TT, 0.70 V, 25 C          TT, 0.70 V, 25 C, derated
iqe_ff.lib  FF, 0.77 V, 0 C           TT, 0.70 V, 25 C, derated
=========== ========================= =======================================

Paths into, out of and through the twelve macros rest on their typical view
and the derate, not on a characterization at SS or FF. Every figure of such a
path at SS or FF, in the models and in these notes, is therefore an estimate.

2.2 Constraints
---------------

The project's constraints give each port budget against the mean clock
arrival at the block's registers, through a reference register that the
sign-off command's helper chooses at each corner. The hand-off constraints
name no helper, variable or reference pin. Each file is written for one mode
and corner after the block's extracted wires are read, and every port delay
holds the arrival of its reference register as the timer resolves it: the
late arrival in an input's -max and an output's -min, the early arrival in
the other two. Clocks are propagated. The reason for each exception is given
in constraints/iqe_func.sdc and constraints/iqe_shift.sdc.

The arrivals held in the delays are those of the layout of release 2.1,
so the constraints of earlier releases do not apply to it. At SS an AXI input,
for example, has -max 600 ps plus the late arrival and -min the early
arrival, and an AXI output -max 600 ps less the early arrival and -min the
late arrival, negated. The driving cells of the constraints are left out
at the clock ports too, so these arrivals hold no delay of a clock port
driver. The top's own clock driver takes its place.

When ``make views`` writes a file, it reads it back alone and compares each
port's worst setup and hold slack with those of the referenced constraints.
Each input must keep its slack within 0.01 ps, or the step fails. An
output loses the credit for the clock path that its launching register
shares with the reference register, which a plain number cannot give, so
the plain files are pessimistic at the outputs by that credit.

``make check-views`` reads each constraints file with only the kit's LEF and
Liberty of its corner, the timing netlist and the parasitics, and fails on a
line that is not a constraint command, on a variable or a reference pin, and
on any warning or error printed, check_setup included. It also reads each
timing model with the abstract, whose signal pins must agree, and requires
that each of the 59 outputs without timing arcs (the fixed AXI fields and
address bits) is tied in the netlist. ``make check-handoff-fail`` shows the
check failing on seven faulty copies of the views, the flow's own constraints
among them. The worst slacks read so are listed below.

=================== ============ ============
Constraints         Setup (ps)   Hold (ps)
=================== ============ ============
iqe_func_ss.sdc     +47.06       +23.79
iqe_func_tt.sdc     +172.58      +15.98
iqe_func_ff.sdc     +220.33      +5.90
=================== ============ ============

The whole sign-off run with ``--record`` on commit 7940d35, which
extracts the parasitics with OpenRCX and keeps the driving cells, reads
+59.52 ps of setup at SS and hold of +23.6 ps at SS and +7.73 ps at FF. The
views' SPEF comes from the layout tool's own extractor, as the final
stage's does, and the final stage reads +47.46 ps at SS. On run table2 that
extractor held 9.1% more wire capacitance than sign-off's, which made the
views slower than sign-off by a median 2.84 ps on paths that start inside
the block (the record of the view timing in runs/). Sign-off's worst setup
path at SS runs from ``u_order_xbar.slot_queue[4][2]`` to
``u_head_arb.stage_sync``. How the 12.46 ps between the views and sign-off
at SS divides between extraction and timer was not traced on this layout.
The views read hold lower than sign-off at FF, +5.90 ps against +7.73 ps.

3 Pins
======

The pins are on the edges listed below, as placed in the routed layout.

=========== ===== ================= ==========================================
Interface   Pins  Edge              Place
=========== ===== ================= ==========================================
``axi_``    722   north, west half  M5 and M7, read channel over the prefetch
                                    SRAMs, write channel further east
``xlt_``    192   east              M4 and M6, between the tag macro rows
``ring_``   40    west              M4 and M6, middle of the edge, with
                                    ring_clk and ring_rst_n
clk, rst_n  2     south             M5, at the mouths of the south tag
                                    channels
``scan_``   19    south, west part  M5, scan_en, nine inputs and nine
                                    outputs
=========== ===== ================= ==========================================

No pin has moved since release 1.0. Supply pins are the M9 straps, 0.6 um
wide every 4.05 um, 45 for VDD and 46 for VSS. The top's grid must reach
each strap from M9 or above.

4 Clocks
========

Each clock has one tree on x4 and larger buffers, rooted at its port. The
insertion delays below are at SS in functional mode, from the block's own
extraction (``make clock-report``).

=========== ========== =========================== ============
Clock       Sinks      Insertion delay (ps)        Skew (ps)
=========== ========== =========================== ============
clk         6,572      136.6 to 266.1, mean 250.7  129.5
ring_clk    263        101.8 to 104.7, mean 103.2  2.9
=========== ========== =========================== ============

The sinks of ``clk`` include the clock pins of the twelve macros, which
hang four levels above their nearest leaf so that they are clocked ahead of
the registers that feed them, and they give the early end of its range.

The port budgets of the constraints are given from the mean clock arrival at
the block's port registers, so a top that balances its clock to the block's
mean insertion delay sees the budgets as stated. The arrival spreads of the
port registers are listed below.

=========== ========== ============= ============================
Interface   Clock      Registers     Arrivals (ps)
=========== ========== ============= ============================
``axi_``    clk        408           236.0 to 255.5
``xlt_``    clk        192           242.1 to 265.2
``ring_``   ring_clk   263           101.8 to 104.7
=========== ========== ============= ============================

The budgets are 600 ps for the AXI ports and the other core ports, 420 ps for
the translation pipeline's ports, both against the 1,052 ps core period, and
2.0 ns for the ring ports against the 5.0 ns ring period. They are release
1.2's budgets in absolute terms, so the block takes the whole 124 ps of the
shorter period inside. Sign-off measures the skew of ``clk`` over its
1,604 port registers at 13.6 ps at SS, against its limit of 52.6 ps, and
that of ``ring_clk`` at 1.8 ps. Hold is judged with zero external delay on every
port.

5 Timing and power at sign-off
==============================

The block alone passes sign-off timing in both modes at SS and FF at
1,052 ps with 5% OCV and the constraints' uncertainty (35 ps setup, 10 ps
hold). Its worst slacks, drop and power are listed below, from the whole
sign-off run with ``--record`` on commit 7940d35.

=================== ============ =================================================
Figure              Value        Note
=================== ============ =================================================
Setup               +59.5 ps     worst over both modes and corners, SS, from
                                 ``u_order_xbar.slot_queue[4][2]`` to
                                 ``u_head_arb.stage_sync``
Hold                +7.73 ps     worst over both modes and corners, FF, from
                                 ``u_decode.g_head[1].vpn_q[19]`` to the scan
                                 input of ``u_decode.g_head[7].vpn_q[26]``
Static drop, VDD    1.28%        8.93 mV, with the macros' assumed power
Static drop, VSS    1.15%        8.05 mV, with the macros' assumed power
Power               76.45 mW     at TT and 0.7 V, from the bench's activity at
                                 950 MHz, 39.20 mW of it assumed macro power
Supply current      109 mA       through each of VDD and VSS, at TT and 0.7 V
=================== ============ =================================================

The worst drop on both rails lies at the queue context SRAM (``u_qctx``,
at x 4.8 um and y 118.7 um), within the 3% limit. The assumed macro powers are the
850 MHz figures scaled to 950 MHz: 3.92 mW for each of the nine tag
macros, 1.68 mW for each prefetch macro and 0.56 mW for the queue context.

A flat top can read hold inside a block a few picoseconds worse than the
block alone. The ECO stage repairs hold to its 8 ps margin on the block's
own extraction, which reads hold 0.8 ps optimistic against sign-off, so
the block leaves the top 7.7 ps of hold at sign-off. The final stage reads
+8.49 ps. The worst hold path lies inside the block, on a scan link of the
decoder's head registers. At SS the worst hold path starts at the
``xlt_req_asid[7]`` input (+23.6 ps), which sign-off times with zero
external delay, so any minimum delay that the top gives an input adds to
its slack.

The macros' timing views are typical only, so paths through them are
estimates at SS and FF (section 2.1), and so are the drop and the power.

6 Resets and test
=================

Both resets are synchronous and active low and must be synchronized to
their clocks by the SoC. ``rst_n`` is also the AXI ARESETn and the
translation pipeline's reset. A reset of one domain alone leaves the other
consistent, so either may be asserted alone.

Scan uses nine chains: eight on ``clk`` (820 flip-flops each) and one on
``ring_clk`` (263). Each scan output is driven through a buffer of its
own. Each chain inverts or not as listed by the scan shift simulation
(``make scan-shift-final``). Shift runs at 100 MHz on both clocks
with ``scan_en`` high, and ``scan_en`` must be 0 in functional mode.

7 Release 2.0
=============

Release 2.0 runs release 1.2's function at 950 MHz on a layout rebuilt at
the new clock (run grade950c). The changes that the SoC top sees are listed
below.

=================== ==========================================================
Item                Change
=================== ==========================================================
Core clock          950 MHz (1.052 ns) in place of 850 MHz (1.176 ns); the
                    ring clock and scan shift are unchanged
Port budgets        unchanged in absolute terms (section 4)
Views               every view of section 2 rebuilt: GDS, both netlists,
                    SPEF, timing models at SS, TT and FF, and the
                    constraints of each mode and corner
Abstract LEF        equal to release 1.2's (``make lef-check``), with the
                    pins, pin order, outline and supply pins unchanged
Power               76.43 mW at TT in place of 68.45 mW, about 109 mA
                    through each rail in place of about 98 mA
Scan chains         817 or 818 flip-flops on each ``clk`` chain, with a
                    buffer at each scan output
=================== ==========================================================

No pin moved, so the top's routing to the block can stay. Every standard
cell of the block may have moved or changed, so the top must merge the new
GDS, rerun its layout versus schematic against the new netlist with
supplies, and redo its IR-drop analysis with the power and currents of
section 5. The block draws about 12% more current through the same supply
pins, and the top's drop adds to the block's own 1.28% on VDD and 1.15% on
VSS.

The generation bound is an integration requirement (interface
specification, section 2.5). A walk must end within 65,535 predicate
entries of its lookup, which at one entry a cycle and 950 MHz is at least
68.9 us, where it was 77 us at 850 MHz. A longer walk can see the 16-bit
generation wrap, and its fill can then write a tag that an earlier
predicate invalidated. No port test can cover such a walk, so the
translation pipeline of the top must keep to the bound.

8 Release 1.2
=============

Release 1.2 adds the leaf-only range invalidation as a functional ECO on
release 1.1's routed layout (run eco-leaf, final DEF sha256
50f0672bf7afdcfc). Pins, pin order, outline, supply straps, placement of
every released cell and the clock tree are those of release 1.1, as the
sign-off command's frozen check confirms. The changes that the SoC top
sees are listed below.

=================== ==========================================================
Item                Change
=================== ==========================================================
Command bit 14      LEAF of INV_VA and INV_VA_VMID: the walk cache keeps its
                    entries; ignored on every other opcode
STATUS bit 1        LEAF_CAP reads 1, where release 1.1 reads 0
Timing models       written from the ECO's final database, with the same
                    corners, modes and files as section 2
Abstract LEF        every layer that the block uses is closed over the die;
                    pins, outline and supply pins unchanged
Scan chains         30 flip-flops more, in chains 3 (815), 4 (828) and 5
                    (828)
=================== ==========================================================

Software that writes LEAF to a block of release 1.1 gets a full
invalidation, which is safe, so it can read LEAF_CAP to tell the two
apart.

The views of release 1.2 were written by the ECO stages of commit 95cd315,
which main no longer has, into build/eco/iqe/views and the GDS into
build/eco/iqe/7_gds, with the files of section 2. The constraints hold the
ECO layout's own clock arrivals. The largest loss
of an output's slack in the plain constraints is 23.4 ps at SS, 17.7 ps at
TT and 19.0 ps at FF.

The abstract that release 1.1 handed off kept the block's shapes grown until
they merged, with gaps that left up to half of M6 and M7 and most of M8
open. The ECO's swept cells and rerouted nets change those shapes, so
release 1.2 hands off an abstract closed on every layer from the implants
to M9, which is equal for the layouts of release 1.1 and 1.2 (the ECO's
abstract comparison at commit 95cd315). The top must read it once, and it can no longer route
through the block on M1 to M9. The detailed abstract of the ECO layout
differed from release 1.1's and was an open item of release 1.2.

The clock tree keeps its buffers and gains the 30 flip-flops as sinks of
its leaves. ``make clock-report`` on the ECO layout gives 6,552 sinks of
``clk`` with insertion delays of 137.1 to 281.8 ps (mean 257.6 ps) and
144.7 ps of skew, and the port registers' arrivals are 246.7 to 263.5 ps
for ``axi_`` and 242.5 to 277.3 ps for ``xlt_``. ``ring_clk`` is
unchanged.

The whole sign-off run of the ECO layout (with ``--record`` on commit
cf1330e) gives the figures below beside those of release 1.1.

=================== ============ ============ =================================
Figure              Release 1.1  Release 1.2  Note
=================== ============ ============ =================================
Setup               +63.2 ps     +41.8 ps     worst over both modes and corners
Hold                +5.9 ps      +5.7 ps      worst over both modes and corners
Static drop         1.15%        1.15%        VDD
Power               68.445 mW    68.449 mW    at TT, from the bench's activity
cell_area_um2       4,956.98     4,972.13     370 cells added, 300 removed
=================== ============ ============ =================================

9 Release 2.1
=============

Release 2.1 mends two defects of the tag-port arbiter on a layout rebuilt
from the changed RTL (run tagport). The clocks, port budgets, pins and
abstract are those of release 2.0. The changes that the SoC top sees are
listed below.

=================== ==========================================================
Item                Change
=================== ==========================================================
Lookup ready        a fill, write-back or single-page read that has waited
                    16 cycles drops ``xlt_req_ready`` once, where it dropped
                    it twice (a walk cache fill twice, where it dropped it
                    four times), as the interface specification, section
                    5.2, states
Tag contents        no entry is cleared for a predicate that has retired, so
                    an entry filled behind a predicate's reads stays valid
                    after that predicate's sync in both caches
Views               every view of section 2 rebuilt: GDS, both netlists,
                    SPEF, timing models at SS, TT and FF, and the
                    constraints of each mode and corner
Abstract LEF        equal to release 1.2's (``make lef-check``)
Power               76.45 mW at TT, where release 2.0 drew 76.43 mW
Scan chains         820 flip-flops on each ``clk`` chain, where release 2.0
                    had 817 or 818
=================== ==========================================================

No pin moved, so the top's routing to the block can stay. The top must merge
the new GDS, rerun its layout versus schematic against the new netlist with
supplies, read the new timing models and constraints, and redo its IR-drop
analysis with the figures of section 5. The port protocol is unchanged,
so a translation pipeline built for release 2.0 needs no change.
