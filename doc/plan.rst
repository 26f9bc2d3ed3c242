==============================
Willowherb-IQE design plan
==============================

1 Design
========

Willowherb-IQE is the invalidation-queue engine of the SoC's I/O memory
management unit. Each of the SoC's eight PCIe root complexes has one. The
block fetches invalidation commands from sixteen command queues in host
memory, one per virtual machine, and removes the matching entries from the
translation cache tags and walk cache tags that it keeps for the translation
pipeline. It also answers that pipeline's tag lookups and takes its tag
fills. The block is one flat ASAP7 level with a core clock of 950 MHz and
twelve SRAM macros. It was planned at about 50,000 instances, and section 6
corrects that to about 37,000. Its ports, registers and ordering
rules are defined in the Willowherb-IQE interface specification.

The units and their modules are listed below. Each SRAM is reached only
through its wrapper, each clock gate through ``iqe_clock_gate`` and each
synchronizer through ``iqe_sync_cell``.

==================== =========================================== ============================================
Unit                 Modules                                     Function
==================== =========================================== ============================================
Ring node            iqe_ring_node                               framing, pass-through, bypass buffer,
                                                                 register requests and responses (ring_clk)
Clock crossing       iqe_async_fifo, iqe_sync_cell               Gray-pointer FIFOs with a reset handshake
Registers            iqe_regs                                    register decode, per-queue counts and state
Queue context        iqe_qctx, iqe_sram_qctx                     32x46 SRAM, two words per queue, arbiter
Fetch                iqe_fetch                                   weighted round robin, AXI line reads
Prefetch buffer      iqe_prefetch, iqe_sram_prefetch             two 128x64 SRAMs, eight commands per queue
Decoder              iqe_decode                                  predicates and sync markers, queue heads
Ordering crossbar    iqe_head_arb, iqe_order_xbar                one grant a cycle, steering into a slot
Predicate slots      iqe_slot, iqe_scan_ctrl                     NUM_SLOTS slots, scan pointer, generation
Match array          iqe_match, iqe_tag_arb, iqe_match_way,      nine tag SRAMs, compare slices, tag port,
                     iqe_sram_tag, iqe_sram_walk                 write-back
Lookup port          iqe_lookup                                  request, fill and response registers
Sync and completion  iqe_completion                              completion write on AW, W and B
==================== =========================================== ============================================

2 Clocks and modes
==================

The core clock ``clk`` is the fabric clock, which runs at a quarter of the
clock of the SoC's DDR5 controller. The controller now runs at 7600 MT/s in
place of 6800 MT/s, so its clock rises from 3,400 to 3,800 MHz and the core
clock from 850 to 950 MHz. The period of 1.0526 ns is rounded down to the
sign-off limit of 1.052 ns, and the constraints use 1052 ps. Releases 1.0 to
1.2 ran at 850 MHz with a limit of 1.176 ns. The configuration ring clock
``ring_clk`` runs at 200 MHz and is asynchronous to ``clk``. Each clock has
one tree. Only Gray-coded pointers and handshake flags cross between the two
domains, each through a two-flop synchronizer, and each crossing path is
bounded to one core period (1,052 ps).

The modes are listed below.

====== ========== ========== ==============================================
Mode   clk        ring_clk   Case analysis
====== ========== ========== ==============================================
func   1052 ps    5.0 ns     scan_en = 0
shift  10 ns      10 ns      none, so the scan-enable network is timed
====== ========== ========== ==============================================

Capture runs at speed in func. Core flip-flops are on eight chains and ring
flip-flops on a ninth, so no chain crosses a clock domain and no lockup latch
is needed. No chain ends on the first stage of a synchronizer. Every clock
gate is an ASAP7 ICG with its SE pin on ``scan_en``.

The port budgets are absolute external delays, which the speed grade leaves
as they were, so the block absorbs the whole 124 ps of the shorter period at
every port. Each internal budget is the period less the setup uncertainty of
35 ps and less the external delay of its port. The budgets of the functional
mode are listed below in ps, with those of releases 1.0 to 1.2 at 1,176 ps
beside them.

========================================================== ========= ========= =========
Path                                                       External  Budget at Budget at
                                                           delay     1,176 ps  1,052 ps
========================================================== ========= ========= =========
register to register                                       .         1,141     1,017
AXI input to register or to an output register's enable    600       541       417
lookup input to register                                   420       721       597
rst_n to synchronous-reset flip-flop                       600       541       417
register to AXI output                                     600       541       417
register to lookup output                                  420       721       597
ring port to or from register (ring_clk, 5 ns)             2,000     2,965     2,965
========================================================== ========= ========= =========

3 Resets
========

Both resets are synchronous, active low and synchronized to their clock by
the SoC. No flip-flop has an asynchronous reset, since no ASAP7 scan
flip-flop has one, and only control flip-flops are reset.

A reset of one domain alone leaves the other consistent. Each asynchronous
FIFO clears its pointers through a request and acknowledge handshake across
the synchronizers. The side that stays out of reset stops reading before any
pointer changes, and both sides keep their ports not ready until the
acknowledge returns. The request is held until it is acknowledged, so a core
reset of one cycle is still seen by the ring side. While the core is in
reset, the ring node forwards other nodes' packets and answers requests for
this node with an error. The request that was passed to the core when the
reset came is answered with an error too.

``rst_n`` is also the AXI port's ARESETn and the translation pipeline's
reset, so no AXI transfer, lookup or fill crosses a core reset. After every
core reset the block writes zero into all sets of the nine tag macros, all in
parallel, for 256 cycles. Lookup and fill ready stay low until the clear is
done, so no tag bit is unknown or left from before the reset.

4 Data flow
===========

4.1 Command path
----------------

The fetch unit chooses among the running queues by weighted round robin. For
the chosen queue it reads the ring base, size and weight from the queue
context SRAM, then issues up to WEIGHT reads of one 64-byte line (two 256-bit
beats, ARID equal to the queue) while the queue has commands and buffer
space. Only one read is outstanding per queue. The tail is recorded when a
read is issued, and only the commands below it are kept, so entries beyond the
tail that still hold old commands are never executed. The line is read again
later for the rest.

Each 128-bit command is split over the two prefetch SRAMs at address
{queue, index}, eight commands per queue. A head-fill arbiter reads one
command a cycle into the decoder, which writes the decoded predicate or sync
marker into that queue's head register. A blocked sync therefore stalls only
its own queue.

4.2 Grant and crossbar
----------------------

The ordering crossbar has a fixed latency. In cycle t the head arbiter grants
one queue head. In cycle t+1 the granted head is ordered against the slots and
steered into a free slot, tagged with its queue. In cycle t+2 every sync
check sees that slot. A sync at its queue's head is granted only when no slot
and no grant in flight holds a predicate of its queue, and the queue has had
no predicate retire within the lookup pipeline's depth. It then passes to the
completion unit, which reads the completion address and posts the
completion write. Syncs of different queues do not wait for each other.

4.3 Tag port
------------

Every read of the tag SRAMs serves every active predicate. The tag-port
arbiter chooses one operation a cycle. While a scan is active, every fourth
cycle is reserved for the scan pointer's read, and lookups take the other
cycles. Fills, write-backs and single-page reads share the cycles that no
lookup uses, and lookup ready is held low for one cycle whenever one of them
has waited 16 cycles. A lookup read only suppresses hits and never queues a
write-back.

A single-page predicate reads one set of each cache. Every other predicate
joins the shared scan pointer at its current set and retires after 256
further scan reads. The walk cache index is the scan pointer's low six bits,
so each scan window also covers every walk cache set. A predicate read that
finds hits in the translation cache queues one write-back for that set two
cycles later, which writes zero into each hit way. Every walk cache write,
fill or write-back, is a locked read followed by a write in the next free
tag cycle. The write also clears each way that matched, at the read, a
predicate that is still active at the write, so a walk cache write-back
carries only the set. In both caches a way is cleared for a predicate only
while it is active: a read's hits are credited only to the predicates that
are still active when its write-back is queued, and the write-back holds
them from retiring until it is written.

4.4 Lookup pipeline
-------------------

The lookup pipeline is given below. Cycle 0 is the request handshake.

===== ============================================================================
Cycle Work
===== ============================================================================
1     request register, tag-port arbitration, set index to the nine macros
2     macro read, each way slice compares its tag with the lookup key and every
      active predicate, match bits and generation registered
3     hits dropped by the ordering rules, lowest way encoded, response register
4     response valid at the port
===== ============================================================================

The translation pipeline allows five cycles, so one cycle is spare.

4.5 Generation and fills
------------------------

The generation counts the predicates that have entered a slot. The block
keeps the last eight entered predicates with their number. A fill writes its
new tag unless one of them entered after the fill's lookup and matches the
tag, or the fill is older than all eight. It then writes an invalid entry,
so no old tag is left over the pipeline's new data. The 16-bit generation
bounds a walk to 65,535 predicate entries, at least 68.9 us at one entry a
cycle and 950 MHz. From a fill's handshake until its tag write, lookups miss
on that fill's cache, set and way, because the pipeline may already hold the
new data.

4.6 Unit details
----------------

The queue context arbiter gives the registers priority over the completion
unit and the completion unit over the fetch unit, and answers every request
one cycle later. The fetch unit keeps, for each read, a mask of the commands
below the recorded tail and advances its fetch count only by those, after a
clean return. ``axi_rready`` is high every other cycle, and each captured beat
is written as two commands. The decoder's sixteen head registers are behind
clock gates. A sync keeps its completion data in the predicate's VMID and
ASID fields, which saves a register bank.

The tag-port arbiter gives a lookup priority, then the reserved scan cycle
(phase 3 of a free-running 2-bit counter), then any operation that has waited
16 cycles, then in fixed order the locked walk cache write, the head
write-back, a fill and a single-page read, and last a scan read in an
otherwise idle cycle. The write-back queue holds four entries, each with the
translation cache set and way mask, the walk cache set and the mask of slots
whose hits it carries. When it is full, the reserved cycle serves its head
instead of the scan. A read counts as done for the lookup rules two cycles
after it is issued, when its write-back has been queued. The history of the
last eight predicates is a clock-gated shift register. Each slot keeps its
start pointer and its issued and completed read counts, from which the
covered sets follow.

Each crossing FIFO holds two entries. The request FIFO is 43 bits wide
(write, address, data) and the response FIFO 33 bits (error, data). Two-bit
Gray pointers and the two handshake flags of each direction cross through
``iqe_sync_cell``. A data word is read only after the synchronized pointer
shows it written. The ring node keeps one outstanding request record (source,
type, address and data) and a four-flit bypass buffer whose entries are
clock-gated.

4.7 Leaf predicates
-------------------

A predicate carries a LEAF bit (interface specification, section 4), which
is set only for INV_VA and INV_VA_VMID. The bit is held beside the predicate
in every register that holds one, as listed below. The predicate structure
itself does not carry it, so the registers of release 1.1 keep their names
and bits.

==================== ======== ====================================================
Unit                 Bits     State and logic
==================== ======== ====================================================
decoder              16       a LEAF bit in each queue head register, behind the
                              head's clock gate
crossbar             .        steers the granted head's LEAF bit with its predicate
slots                6        a LEAF bit in each slot, written with the predicate
history              8        a LEAF bit in each history entry, shifted with it
walk cache match     .        a slot with LEAF set matches no walk cache way, so
                              its reads queue no walk cache write-back, the locked
                              walk cache write keeps its ways, and lookups are not
                              hidden by it
fill check           .        for a walk cache fill, history entries with LEAF set
                              match nothing; the window limit counts every entry
registers            .        STATUS bit 1 (LEAF_CAP) is tied to 1
==================== ======== ====================================================

The 30 LEAF flip-flops are scan flip-flops, stitched into the core chains
by location with every other core flip-flop, and clocked by the clock gates
of the registers beside which they stand.

5 Memories
==========

The twelve macros are the kit's fakeram views listed below. Each has a 218 ps
clock-to-output, 50 ps setup and 50 ps hold, and only a typical view, so it is
derated by 10%. Each write replaces the whole word. The kit's behavioural
models are missing or OR the write data, so the project has its own.

======================================== ===== ================= ============== ==========
Use                                      Count Master            Size (um)      Pins
======================================== ===== ================= ============== ==========
Translation cache tags, one way each     8     fakeram_256x64    16.72 x 42.00  west, M4
Walk cache tags, four ways               1     fakeram7_64x256   33.25 x 46.80  west, M4
Prefetch buffer, low and high halves     2     fakeram7_128x64   16.72 x 21.60  west, M4
Queue context, two words per queue       1     fakeram_32x46     6.08 x 11.20   west, M4
======================================== ===== ================= ============== ==========

The macros cover 7,964 um2.

6 Size
======

The first complete RTL was synthesized at four and at six slots and placed at
both. The counts are given below, with the clock tree and hold repair
estimated from the flip-flop count and the macro input pins.

========== ============ ========= ================= =================
NUM_SLOTS  Synthesized  Placed    Estimated final   Cell area (um2)
========== ============ ========= ================= =================
4          25,327       29,841    32,000 to 34,000  3,579
6          28,246       33,071    35,500 to 37,500  3,977
========== ============ ========= ================= =================

No slot count within 2 to 6 reaches the planned 50,000, and six comes
nearest, so NUM_SLOTS is 6. The planned size is therefore corrected to about
37,000 instances. Each slot costs about 1,460 cells, fewer than first
estimated, because the set bits are compared once for each slot rather than
once for each way.

RTL freeze was declared on the RTL of commit 8e0213f, which the layouts of
releases 1.0 and 1.1 were built from. The LEAF change of release 1.2 was
folded into the RTL in commit 40148e6, and release 2.0 is built from that.
Release 2.1 changes the tag-port arbiter (commit 32c45d8, design review,
section 4). An RTL change needs a reason from a report, a review or a failing test, and
at 950 MHz also what section 11.2 asks.

The outline is derived from the synthesized cell area plus the scan flop
swap (4,664 um2 with 494 um2 of scan) and the macro area (7,964 um2) at the
starting utilization of 56%. That gives a core of 22,551 um2, which is
rounded up to 456 rows by 3,420 sites (184.68 um by 123.12 um, width 1.5
times the height). The die adds margins of 1.152 um north and south, so that
the core edges lie on the M4 track grid, and 1.728 um east and west, so that
the die is 1.5:1 as well. The outline, fixed at RTL freeze, is given below.

========= ============ ============ =============
Outline   Width (um)   Height (um)  Area (um2)
========= ============ ============ =============
Die       188.136      125.424      23,596.8
Core      184.680      123.120      22,737.8
========= ============ ============ =============

7 Floorplan
===========

The floorplan follows the data flow from west to east. Its regions are
listed below.

================== =================================================== ============================
Region             Contents                                            Place
================== =================================================== ============================
Ring               ring node, crossing FIFOs, registers                west edge, middle
Queue context      32x46 SRAM                                          north-west corner
Fetch and prefetch AXI read logic, two 128x64 SRAMs facing each other   north edge, west half
Command path       decoder, heads, crossbar, completion                centre
Match array        eight tag SRAMs, walk cache, compare slices         east, rows along north and
                                                                       south edges
Lookup port        request, fill and response registers, arbiter       east edge, between the rows
================== =================================================== ============================

The macro positions of releases 1.0 to 1.2 are given below (lower-left and
upper-right corners in um). At 950 MHz the macros may move inside the
outline (section 11.2). The eight tag macros form two rows of four, flush
with the north and south core edges and with the east edge. Each row holds
two mirrored pairs (MY on the left, R0 on the right), so both macros of a
pair face one 12.1 um channel for the two ways' compare slices and the hold
buffers at their pins. The walk cache is flipped (MY) at the west end of the
south row, with its pin edge facing the back of the first south tag macro
across a 21.6 um channel for its compare slices and hold buffers. It stands
4.8 um into the band between the rows. Turned R270 in the first layout, its
M4 pins lay side by side at the M4 pitch along its north edge and could not
be routed (run first-pass). The south row is 146 um long and the north row
92 um.

============================ ====== ======== ======== ======== ========
Macro                        Orient x0       y0       x1       y1
============================ ====== ======== ======== ======== ========
u_match.g_tc_ram[0]          MY     94.856   82.470   111.576  124.470
u_match.g_tc_ram[1]          R0     123.672  82.470   140.392  124.470
u_match.g_tc_ram[2]          MY     140.872  82.470   157.592  124.470
u_match.g_tc_ram[3]          R0     169.688  82.470   186.408  124.470
u_match.g_tc_ram[4]          MY     94.856   1.350    111.576  43.350
u_match.g_tc_ram[5]          R0     123.672  1.350    140.392  43.350
u_match.g_tc_ram[6]          MY     140.872  1.350    157.592  43.350
u_match.g_tc_ram[7]          R0     169.688  1.350    186.408  43.350
u_match.u_wc_ram             MY     40.006   1.350    73.256   48.150
u_prefetch.u_sram_high       MY     24.008   102.870  40.728   124.470
u_prefetch.u_sram_low        R0     51.960   102.870  68.680   124.470
u_qctx.u_sram                MY     1.728    113.238  7.808    124.438
============================ ====== ======== ======== ======== ========

Each channel width is the hold buffer area (five BUFx2 cells for each macro
input pin) plus the logic that belongs there, divided by the placement
density of 0.62 and the macro edge. The pins are placed by script in the
order of their buses. The AXI pins (722) fill the north edge west of the north
macro row on M5 and M7, with the read channel over the prefetch SRAMs and the
write channel toward the completion unit. The lookup port pins (192) are on
the east edge between the rows on M4 and M6, and the ring pins on the west
edge. clk and rst_n are on the south edge at the mouths of the south tag
channels, next to the match array's control logic, and the scan pins at the
south-west corner.

8 Power grid
============

Signals route on M2 to M7, and M8 and M9 carry the grid. The standard-cell
rails are on M1 and M2, which run horizontally like M8, so the rails reach
vertical M9 straps (0.6 um every 4.05 um) through via stacks at each
crossing. M8 straps (0.6 um every 5.4 um) over the macros tie the M9 straps
together, and a macro grid on M5 and M6 joins the fakeram supply pins, which
run across each macro on M4. Each via stack leaves a pad on every layer it
passes, as wide as its via array. The stacks from the rails have four
columns of cuts and those under the M8 straps one, which keeps every pad
within its layer's maximum width (0.48 um on M4 and M5, 0.64 um on M6 and
M7) and off the M5 widths that the design rules forbid (even multiples of 24
nm). The static drop limit is 3% per rail at the workload's power plus the
macros' assumed power at 950 MHz, which section 11.5 gives.

9 Flow and margins
==================

The flow is one Tcl script a stage, each reading the previous checkpoint and
writing its own, driven by make, with the stages rerun when the content of
their inputs changes. The stages and their checkpoints under ``build/iqe``
are listed below.

=========== ============ ====================================================
Checkpoint  Stage        Work
=========== ============ ====================================================
1_synth     synthesis    ASAP7 netlist
2_floorplan floorplan    outline, macros, pins, taps, scan flops
2_grid      supply grid  core and macro grids (section 8)
3_place     placement    placement, scan stitching, repair
4_cts       clock tree   clock trees and repair after them
5_route     routing      global route, repair, detailed route
5_eco       ECO          repair on the routed block's own extraction
6_final     finishing    fill, final checks, extracted timing
7_gds       GDS          merge with the cell layouts
=========== ============ ====================================================

The ECO stage passes the routed checkpoint on unchanged when the block meets
setup, hold and the slew, capacitance and fanout limits on its own
extraction at SS and FF in both modes. Otherwise it repairs what fails and
routes the touched nets again incrementally.

The technology set-up is generated at build time from the installed kit and
only removes or tightens. Each stage from synthesis through the clock tree
carries a setup margin above the sign-off uncertainty of 35 ps, given with
its reason in the margin table. At 1,176 ps the table held 90 ps in
synthesis, 70 ps at the floorplan, 45 ps at placement and 25 ps at the clock
tree, and it is measured again at 1,052 ps. The per-layer resistance and
capacitance are fitted to OpenRCX extraction of the routed block
(``make rc-fit``, which writes the committed table that the technology
set-up then reads); without that table the set-up falls back to the
platform's values and marks them as not yet fitted. Each layer has a lone
and a crowded capacitance, which the global-route estimate weighs by how
crowded the routes around a wire are, and the placement wire values are
fitted with each net weighted by its length, because the long nets carry the
wire delay. Every estimate of the flow comes from this table. On release
1.0's layout at 1,176 ps it put the post-CTS slack within 60 ps of sign-off
for 98.0% of the 2,000 worst endpoints (see the record of the estimates).

10 Verification
===============

The specification and a reference model come before the RTL. The
self-checking testbench is written from the specification. It has at most
twelve runs under 40 s together, one of which is the sustained workload that
gives the activity for power and prints ``FIGURE scan_cycles``. That figure is
measured with one VMID-wide invalidation per slot, each from its own queue
and matching no entry, made ready together while a lookup is offered every
cycle. It counts core cycles from the first predicate entering a slot to the
last retiring, and its limit is 1,100. Every fourth cycle goes to the scan,
so 256 scan reads take about 1,024 cycles.

The ordering protocol is model-checked in Murphi (``make model``) at the
smallest size at which requests collide, as a message model and as a cycle
model of the tag port.

11 950 MHz speed grade
======================

Release 2.0 runs release 1.2's function at 950 MHz (section 2). The work is
to close timing at 1,052 ps in the same outline with the same pins.

11.1 What stays
---------------

The following stays as in release 1.2:

* the function, with NUM_SLOTS 6, the lookup response four cycles after the
  request handshake, and one cycle of ordering for a head granted in the
  cycle before;
* the die outline of 188.136 um by 125.424 um, the pins and their order, the
  supply pins, and the abstract LEF, which is closed on every layer that the
  block uses;
* every sign-off target other than the period: SS at 0.63 V and 100 C with
  5% OCV, a setup uncertainty of 35 ps and a hold uncertainty of 10 ps, hold
  at SS and FF, scan shift at 100 MHz, the ring at 200 MHz, at most 35% of
  the instances SLVT, a static drop of at most 3% per rail, both correlation
  targets (wire capacitance and post-CTS slack), bench_scan_cycles at most
  1,100, at most 100,000 cells and a die of at most 23,597 um2.

Every other hand-off view changes: the GDS, the netlists, the SPEF and the
timing models. The generation still bounds a walk to 65,535 predicate
entries, so the bound in time falls to the 68.9 us of section 4.5 from
77 us at 850 MHz, and a longer walk can see the generation wrap. A pin may
move only where a path report shows that its place limits the clock after
the other fixes.

11.2 What may change
--------------------

The macro placement inside the outline, the supply grid within the drop
limit, the placement, the clock tree, the margin table and the repair
strategy may change.

Timing is closed first by Vt swaps, which keep the footprint and must stay
within the SLVT limit, then by restructuring and placement, and only then by
upsizing. The outline is fixed at a starting utilization of 56%, and each 1%
of added cell area adds about 0.22 points of utilization in the macro
channels, which are already the most crowded part of the floorplan. Cell
area, utilization and the Vt split are reported beside release 1.2's, with
the growth broken down by path class.

An RTL change needs a path report that the layout cannot close, or a test
that fails a rule of the interface specification. The change must keep the
cycle latencies, the throughput figure and the specified behaviour of every
port, and it is reviewed by reading before it is written.

11.3 Starting list
------------------

Release 1.2's sign-off timing at SS (layout of run eco-leaf, 1,176 ps) had 58
endpoints with less than 124 ps of setup slack. Without new optimization
each of them fails at 1,052 ps, the worst by about 82 ps. The list comes from
release 1.2 and not from release 1.1, because the LEAF gates lie in the walk
cache and fill window match paths. The endpoints are listed below by path
class.

====================================================================== =========
Path class                                                             Endpoints
====================================================================== =========
slot drain count to a decoder head's valid (one-cycle ordering)        15
inside the match array (lookup kill, walk cache write data, LEAF gate) 14
match array to head arbiter                                            6
inside the fetch unit                                                  6
registers to the prefetch buffer                                       6
rst_n                                                                  11
total                                                                  58
====================================================================== =========

The output ports kept at least 213 ps. Below 176 ps, the slack needed for a
1 GHz clock, there were 441 endpoints, most of them from rst_n, which is why
1 GHz is not the next grade. The list is counted again after the first
synthesis and placement at 1,052 ps, and that count sets the repair work.

At the first placement at 1,052 ps (run grade950) no endpoint failed, and
699 lay under 124 ps, 657 of them from rst_n, where the internal budget
falls from 541 ps to 417 ps. The other classes of the list were closed by
the repairs' Vt swaps and sizing. The record of the first layout at 1,052
ps gives the counts by class.

11.4 AXI ready paths
--------------------

``axi_arready``, ``axi_awready`` and ``axi_wready`` drive the load enables
of their channels' output registers, so each has the 417 ps budget of an AXI
input. After the setup of the enabled flip-flops and the derate of the
capture clock, that leaves about 40 ps on paper above the roughly 300 ps
that these paths used at 850 MHz. They are watched from the first placement.

11.5 Macro power of the drop limit
----------------------------------

The tag macros are read in every cycle, so their power scales with the
clock. The macro powers assumed for the static drop limit are the 850 MHz
figures multiplied by 1,176/1,052 and rounded up, as listed below.

=================================== ============ ============
Macro                               850 MHz (mW) 950 MHz (mW)
=================================== ============ ============
fakeram_256x64 and fakeram7_64x256  3.5          3.92
fakeram7_128x64                     1.5          1.68
fakeram_32x46                       0.5          0.56
=================================== ============ ============

The block's own power rises with the clock as well. The record of the
first layout at 1,052 ps gives its power, cell area and instances beside
release 1.2's, and the release notes those of the released layout.
