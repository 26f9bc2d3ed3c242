======================================
Willowherb-IQE interface specification
======================================

1 Overview
==========

Willowherb-IQE (top module ``iqe_top``) fetches invalidation commands from
sixteen command queues in host memory, turns them into invalidation
predicates and sync markers, and removes matching entries from the
translation cache tags and walk cache tags that it holds for the translation
pipeline. It answers the pipeline's tag lookups and takes its tag fills. This
document defines what is seen at the ports and in the registers, closely
enough to verify the block from it. Internal structure is in the design plan.

The block has two clocks. ``clk`` is the core clock (950 MHz, period
1.052 ns). ``ring_clk`` is the configuration ring clock (200 MHz) and is
asynchronous to ``clk``. Every port is sampled and driven on the rising edge of
its clock. A cycle named in this document is a ``clk`` cycle unless it says
otherwise, and a transfer happens in the cycle in which both valid and ready
are high.

The parameter ``NUM_SLOTS`` sets the number of predicate slots (2 to 6). It
changes throughput, not function.

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. Both resets are
synchronous and active low, and each is already synchronized to its own clock
by the SoC.

========================= ===== ====== ========== ==========================================
Port                      Dir   Width  Clock      Function
========================= ===== ====== ========== ==========================================
clk                       in    1      .          core clock
rst_n                     in    1      clk        core reset; also ARESETn of the AXI port and
                                                  the translation pipeline's reset
ring_clk                  in    1      .          configuration ring clock
ring_rst_n                in    1      ring_clk   ring reset
scan_en                   in    1      both       scan shift enable, 0 in functional mode
scan_in                   in    9      both       scan chain inputs; chains 0 to 7 on clk,
                                                  chain 8 on ring_clk
scan_out                  out   9      both       scan chain outputs, same order
========================= ===== ====== ========== ==========================================

2.2 AXI4 master
---------------

The AXI4 master reads command lines and writes completion words. It follows
the AXI4 protocol. The signals are listed below. Constant fields carry the
value given.

========================= ====== ====== =================================================
Port                      Dir    Width  Value or use
========================= ====== ====== =================================================
axi_arvalid, axi_arready  out,in 1      read address handshake
axi_arid                  out    4      queue number
axi_araddr                out    48     64-byte aligned line address
axi_arlen                 out    8      1 (two beats)
axi_arsize                out    3      5 (32 bytes a beat)
axi_arburst               out    2      1 (INCR)
axi_arlock                out    1      0
axi_arcache               out    4      4'b0011
axi_arprot                out    3      3'b010
axi_arqos                 out    4      0
axi_rvalid, axi_rready    in,out 1      read data handshake
axi_rid                   in     4      queue number of the beat
axi_rdata                 in     256    two commands a beat
axi_rresp                 in     2      OKAY (0) or an error
axi_rlast                 in     1      set on the second beat
axi_awvalid, axi_awready  out,in 1      write address handshake
axi_awid                  out    4      queue number
axi_awaddr                out    48     completion address, 4-byte aligned
axi_awlen                 out    8      0 (one beat)
axi_awsize                out    3      2 (4 bytes)
axi_awburst               out    2      1 (INCR)
axi_awlock                out    1      0
axi_awcache               out    4      4'b0011
axi_awprot                out    3      3'b010
axi_awqos                 out    4      0
axi_wvalid, axi_wready    out,in 1      write data handshake
axi_wdata                 out    256    the sync's 32-bit data in every 32-bit lane
axi_wstrb                 out    32     four bytes at awaddr[4:2]
axi_wlast                 out    1      1
axi_bvalid, axi_bready    in,out 1      write response handshake
axi_bid                   in     4      queue number
axi_bresp                 in     2      OKAY (0) or an error
========================= ====== ====== =================================================

At most one read is outstanding for each queue, so read IDs are never reused
before their data returns. Beats of different IDs may be interleaved by the
interconnect. At most one completion write is outstanding. ``axi_awvalid``
and ``axi_wvalid`` rise in the same cycle, and each stays high until its own
handshake. ``axi_bready`` is high while the write waits for its response.

2.3 Translation pipeline lookup and fill
----------------------------------------

The lookup port serves the translation pipeline. Requests and fills use
valid and ready, and only a cycle with both high transfers. The pipeline may
lower ``xlt_req_valid`` or ``xlt_fill_valid`` before ready has risen. The
response has no ready. The signals are listed below.

========================= ====== ====== =================================================
Port                      Dir    Width  Function
========================= ====== ====== =================================================
xlt_req_valid             in     1      lookup request
xlt_req_ready             out    1      lookup accepted
xlt_req_vmid              in     16     VMID
xlt_req_asid              in     16     ASID
xlt_req_vpn               in     36     virtual page number VA[47:12]
xlt_rsp_valid             out    1      response, exactly four cycles after the request
xlt_rsp_tc_hit            out    1      translation cache hit
xlt_rsp_tc_way            out    3      way of the translation cache hit
xlt_rsp_wc_hit            out    1      walk cache hit
xlt_rsp_wc_way            out    2      way of the walk cache hit
xlt_rsp_gen               out    16     invalidation generation of the lookup
xlt_fill_valid            in     1      tag fill
xlt_fill_ready            out    1      fill accepted
xlt_fill_target           in     1      0 translation cache, 1 walk cache
xlt_fill_set              in     8      set (walk cache: bits 5:0)
xlt_fill_way              in     3      way (walk cache: bits 1:0)
xlt_fill_vmid             in     16     VMID of the new entry
xlt_fill_asid             in     16     ASID of the new entry
xlt_fill_vpn              in     36     VA[47:12] of the new entry
xlt_fill_gen              in     16     generation returned by the lookup that missed
========================= ====== ====== =================================================

When a request is accepted in cycle c, ``xlt_rsp_valid`` is high in cycle
c+4 with its answer, and in no other cycle for that request. Responses come
in request order. When a response reports no hit, the way field of that
cache is 0. ``xlt_fill_set`` must equal the set that the page number indexes
(section 5.1), and the higher bits of ``xlt_fill_set`` and ``xlt_fill_way``
are ignored for the walk cache.

2.4 Configuration ring
----------------------

The configuration ring ports are on ``ring_clk``. They are listed below.

========================= ====== ====== =================================================
Port                      Dir    Width  Function
========================= ====== ====== =================================================
ring_node_id              in     4      this node's number, a static strap
ring_in_valid             in     1      a flit is present on ring_in_data
ring_in_data              in     16     incoming flit
ring_out_valid            out    1      a flit is present on ring_out_data
ring_out_data             out    16     outgoing flit
========================= ====== ====== =================================================

2.5 Integration requirements
----------------------------

The block relies on the following.

1. ``rst_n`` is also the AXI interconnect's ARESETn and the translation
   pipeline's reset. No AXI transfer, lookup or fill crosses a core reset.
2. The translation pipeline keeps the data of a way that it refills until
   every lookup that it issued before the fill's handshake has been
   answered and used, and has the new data in place for every lookup that
   it issues after the handshake.
3. A walk must end within 65,535 predicate entries of its lookup, since the
   generation is 16 bits wide. At one predicate entry a cycle and 950 MHz
   that is at least 68.9 us. A longer walk can see the generation wrap, and
   its fill can then write a tag that an earlier predicate invalidated.
4. The ring master keeps at most one request outstanding to this node.
5. The host's queue entries are written before the tail that covers them.

3 Configuration ring protocol
=============================

3.1 Packets
-----------

The ring carries 16-bit flits. A packet is two or four flits in consecutive
cycles with ``ring_*_valid`` high, starting with a header. The header fields
are listed below.

======= ======== ======================================================
Bits    Field    Meaning
======= ======== ======================================================
15:12   DEST     destination node
11:8    SRC      source node
7:6     TYPE     0 read request, 1 write request, 2 read response,
                 3 write response
5       ERROR    responses only: the request failed
4:0     .        0
======= ======== ======================================================

The packet types and their flits are listed below.

============== ====== ==================================================
Type           Flits  Flits after the header
============== ====== ==================================================
read request   2      register word address (bits 9:0)
write request  4      address, data bits 15:0, data bits 31:16
read response  4      address, data bits 15:0, data bits 31:16
write response 2      address
============== ====== ==================================================

A response has DEST equal to the request's SRC, SRC equal to
``ring_node_id``, and the request's address. A failed read returns data 0.

3.2 Node behaviour
------------------

Every flit that is not taken off is forwarded in order, and a packet leaves
in consecutive cycles as it arrived. A forwarded flit leaves one ring cycle
after it arrives, plus the cycles that it spends in the bypass buffer.
Packets whose DEST equals ``ring_node_id`` are taken off and their slots
leave empty. Only requests are
served, and a response addressed to this node is discarded.

The node inserts its response packet only between packets, when no forwarded
packet is in progress and its bypass buffer is empty. Flits that arrive while
the response is sent are held in the four-flit bypass buffer and forwarded in
order after it. The buffer shrinks by one in each cycle with no flit to
forward, a cycle whose flit is taken off included, so a forwarded packet can
be delayed by up to four cycles but is never split.

A request is answered once, and it counts from the cycle in which its last
flit arrives. A request that arrives while an earlier one is still
outstanding is taken off and not answered (integration requirement 4).
While the core is in reset, and until the crossing has been cleared after it,
each request is answered with ERROR set. The crossing is clear within five
ring cycles of the first rising edge of ``clk`` that samples ``rst_n`` high,
or within ten ring cycles of the first that samples it low, whichever is
later. A request outstanding when the core enters reset is answered with
ERROR set, whether or not the core had carried it out, unless its answer has
already started. The ring side learns of the reset through the crossing's
synchronizers, so an answer that begins on ``ring_out`` within four ring
cycles of the first rising edge of ``clk`` that samples ``rst_n`` low may be
sent as it was. Such an answer is true, since the core had carried the
request out.

3.3 Register map
----------------

Registers are 32 bits wide and addressed by word. Queue q (0 to 15) has eight
words at address 8q. The map is given below. An unmapped address, and a write
to a read-only register, is answered with ERROR set and changes nothing.

========== ============ ===== ===========================================================
Address    Name         Type  Fields
========== ============ ===== ===========================================================
8q+0       QBASE_LO     RW    31:12 ring base address bits 31:12
8q+1       QBASE_HI     RW    15:0 base bits 47:32, 19:16 SIZE, 29:24 WEIGHT
8q+2       QCMPL_LO     RW    31:2 completion address bits 31:2
8q+3       QCMPL_HI     RW    15:0 completion address bits 47:32
8q+4       QTAIL        RW    15:0 tail count (doorbell)
8q+5       QHEAD        RO    15:0 head count
8q+6       QCTRL        RW    0 ENABLE, 1 ERROR (write 1 clears), 11:8 ERROR_CODE (RO)
8q+7       .            .     unmapped
0x100      STATUS       RO    0 TAG_READY, 1 LEAF_CAP, 8+s SLOT_BUSY of slot s,
                                31:24 NUM_SLOTS
========== ============ ===== ===========================================================

Bits not listed read 0. LEAF_CAP reads 1 and tells software that the block
honours the LEAF field (section 4). Release 1.1 predates the field, reads
LEAF_CAP as 0 and ignores LEAF, which only invalidates more. The base and
completion words are kept in the queue context memory. A write to QBASE_LO
or QCMPL_LO is held in one staging register, which the QBASE_LO and QCMPL_LO
of every queue share, and a write to the matching HI register then writes
the staging value and the HI fields together. A read of a LO or HI register
returns the stored word. A core reset clears the staging register. The
context memory is not cleared by reset, so a queue's context words are
written before the queue is first enabled.

A ring holds 2^SIZE commands of 16 bytes (SIZE 2 to 15; 0 and 1 act as 2).
WEIGHT sets how many line reads the queue may issue in a row (0 acts as 1).
QTAIL and QHEAD are free-running 16-bit counts of commands, and command
count n lies at base + 16 x (n mod 2^SIZE). The queue holds QTAIL - QHEAD
(mod 2^16) commands, which must not exceed 2^SIZE. OVERFLOW is checked when
a running queue decides its next line read, against the SIZE in the context
memory, so a queue that is disabled is checked once it is enabled.

QHEAD counts the commands that have left the queue's head: a predicate when it
enters a slot, a sync when it passes to the completion write, and an illegal
command when it is decoded. Host entries below QHEAD may be reused.

The error codes are listed below.

===== =========== ==========================================================
Code  Name        Cause
===== =========== ==========================================================
1     ILLEGAL     a command with an unknown opcode
2     FETCH       a command read returned an error response
3     COMPLETION  a completion write returned an error response
4     OVERFLOW    QTAIL - QHEAD exceeded 2^SIZE
===== =========== ==========================================================

ERROR_CODE holds the code of the error that set ERROR, and reads 0 while
ERROR is 0. An error of the same queue while ERROR is still set (a
completion write that was already in flight, for example) leaves it
unchanged.

A queue runs while ENABLE is 1 and ERROR is 0. A queue that stops keeps what
it has already passed to the slots and the completion write, and discards the
commands that it had read but not yet passed on. A queue stopped by an
error response, of a command read or of a completion write, starts no
command read (``axi_arvalid`` with its ``axi_arid``) later than four cycles
after that response's handshake. The data of a read that was in flight when
its queue stopped is discarded with its commands, and an error response to
it is ignored. When the queue runs again it fetches from QHEAD, after any
read that was in flight for it has returned.

4 Commands
==========

Commands are 128 bits, little-endian in memory. Their fields are given
below.

========== ============= ====================================================
Bits       Field         Use
========== ============= ====================================================
7:0        OPCODE        see the next table
13:8       RANGE         INV_VA and INV_VA_VMID: 2^RANGE pages (0 to 36)
14         LEAF          INV_VA and INV_VA_VMID: leaf entries only
31:16      VMID          every invalidation but INV_ALL
47:32      ASID          INV_ASID and INV_VA
95:64      DATA          SYNC: the completion word
111:76     VPN           INV_VA and INV_VA_VMID: VA[47:12]
========== ============= ====================================================

The opcodes and their predicates are listed below. A predicate with a range
matches every page whose number agrees with VPN in all bits above the low
RANGE bits. A RANGE above 36 acts as 36.

======= ============== ===================================================
Opcode  Name           Entries invalidated
======= ============== ===================================================
0x01    INV_ALL        every entry
0x02    INV_VMID       every entry of VMID
0x03    INV_ASID       every entry of VMID and ASID
0x04    INV_VA         entries of VMID and ASID in the page range
0x05    INV_VA_VMID    entries of VMID, any ASID, in the page range
0x10    SYNC           none: completes once earlier predicates of its queue
                       have retired
other   .              none: the queue stops with ERROR_CODE ILLEGAL
======= ============== ===================================================

A walk cache entry covers the 2 MiB region of VA[47:21] and is invalidated
when that region overlaps the predicate's page range. An INV_VA or
INV_VA_VMID with RANGE 0 is a single-page invalidation. Every other
invalidation is a scan.

An INV_VA or INV_VA_VMID with LEAF set gives a leaf predicate. It
invalidates translation cache entries exactly as the same command without
LEAF, and it matches no walk cache entry, so a walk that follows an unmap
can restart from the cached upper levels. LEAF is ignored in every other
opcode. Apart from the match against walk cache entries, a leaf predicate
acts as any other: it takes a slot, counts in the generation, reads the same
sets in the same cycles (one read of each cache for a single page, 256
shared scan reads for a scan), retires when its reads and write-backs are
done, and a sync of its queue waits for it. Since it queues no walk cache
write-back, it can retire earlier than the same command without LEAF.

5 Tags
======

5.1 Translation cache and walk cache
------------------------------------

The translation cache has 256 sets of eight ways, indexed by VA[19:12]. The
walk cache has 64 sets of four ways, indexed by VA[26:21]. An entry holds
valid, VMID, ASID and the page or region number above its index. A lookup
hits an entry that is valid with equal VMID, ASID and number. A fill writes
one entry.

After every core reset the block clears all tags. Lookup and fill ready stay
low for the 256 cycles of the clear, and STATUS.TAG_READY rises when it ends.
Counting the cycle that ends at the first rising edge of ``clk`` that
samples ``rst_n`` high as cycle 0, ``xlt_req_ready`` is first high in cycle
256 and ``xlt_fill_ready`` in cycle 257.

5.2 Tag port and scan
---------------------

The tag memories are read and written through one port, one operation a
cycle. An accepted lookup reads its sets in the next cycle. While a scan is
active, every fourth cycle is reserved for the scan read, so
``xlt_req_ready`` is low in the cycle before each reserved cycle. The
reserved cycles are counted from the end of the core reset: with the cycle
count of section 5.1, cycles 3, 7, 11 and so on are reserved, within a scan
and from one scan to the next. A lookup accepted just before a scan starts
keeps its read, and that one reserved cycle is lost to the scan.

Fills, write-backs and single-page reads take cycles that no lookup uses.
When one of them has waited 16 cycles, ``xlt_req_ready`` is low for one
cycle. The 16 cycles count from the first cycle in which the operation could
take the tag port, which for a fill is the second cycle after its handshake.
Under a lookup in every cycle, a translation cache fill accepted in cycle c
is therefore written in cycle c+20. A translation cache fill is written at
most 34 cycles after its handshake, and a walk cache fill, whose locked read
and write each wait, at most 69 cycles after it.

A single-page predicate reads its translation cache set and its walk cache
set once. A scan predicate joins the shared scan pointer at its current set
and retires after 256 further scan reads. Each scan read covers translation
cache set p and walk cache set p mod 64. A predicate's read that finds
matching entries queues a write-back of that set two cycles later. A
predicate retires when its reads and write-backs are done, and frees its
slot.

A way is cleared on behalf of a predicate only while that predicate is
active. A read's matches are credited to the predicates that are still
active when its write-back is queued, and the write-back then keeps them
from retiring until it is written. Matches of a predicate that has retired
since the read are dropped.

A fill is accepted when no other fill is pending and is written in a later
tag cycle. A walk cache fill and a walk cache write-back read the set and
write it back in the next free tag cycle, with no other write to that set
between. That write also clears each way that matched, at its read, a
predicate that is still active at the write.

A leaf predicate matches no walk cache entry in either rule. Its reads queue
no walk cache write-back, and a walk cache fill's or write-back's write does
not clear a way that matches only leaf predicates. Its translation cache
reads and write-backs are those of the same predicate without LEAF.

5.3 Generation
--------------

The generation is a 16-bit count of the predicates that have entered a slot,
leaf predicates included,
0 after reset. A lookup returns the generation of the cycle in which its tags
are compared (the cycle after its tag read), which is also the cycle whose
active predicates it is compared against.

6 Ordering rules
================

These rules give the outcome wherever requests meet on one entry, set, queue
or port.

6.1 Lookup against predicates and fills
---------------------------------------

A lookup reports no hit on an entry if, in its compare cycle, any of the
following holds:

- the entry matches an active predicate that has not yet read that set;
- a write-back of that set is pending and the entry matches an active
  predicate;
- a fill accepted in the cycle of the lookup's handshake or earlier, and not
  yet written, targets that cache, set and way.

For a walk cache entry, the first two rules count only predicates without
LEAF. A walk cache hit is not hidden by an active leaf predicate, whether or
not it has read the set, nor by a pending write-back of its set while it
matches only leaf predicates. A non-leaf predicate with equal fields in
another slot still hides it.

Of the remaining matching ways, the lowest is reported. A predicate that
enters a slot after the lookup's compare cycle is not applied to it, and a
sync waits for such lookups (section 6.4).

6.2 Fill against predicates
---------------------------

A fill always writes its way. Let G be the generation when the fill is
written and g the fill's generation. The fill writes an invalid entry if G - g
(mod 2^16) exceeds 8, or if one of the predicates numbered g+1 to G matches
the new entry. Otherwise it writes the new entry. Each predicate is numbered
by the generation that its entry produced. A predicate that enters in the
fill's write cycle or later clears the entry by its own read.

For a walk cache fill, a leaf predicate among those numbered g+1 to G
matches nothing, so it alone never makes the fill write an invalid entry.
The window limit still counts every predicate: a walk cache fill with G - g
above 8 writes an invalid entry even when every predicate in the window is a
leaf predicate. A translation cache fill counts leaf predicates in both
tests, as any other.

6.3 Fill against write-back
---------------------------

A translation cache fill cancels the pending write-back of its set and way
in the cycle of its tag write, because the entry has then been replaced. A walk cache fill and a walk cache
write-back of one set are carried out one after the other, each as one read
and write, in either order.

6.4 Sync
--------

A sync retires only after every earlier predicate of its own queue has
retired, and after every lookup that was in flight when the last of them
retired has been answered. It then posts its completion write. Syncs and
predicates of other queues do not delay it, except that completion writes
leave one at a time.

6.5 Orders that are free
------------------------

The order of completion writes between queues, the order of command reads
between queues, the order in which predicates of one queue retire, and the
order of register requests against the commands that they affect are free.
A register write takes effect within a bounded time and before its response.
A change of QBASE or SIZE takes effect at the queue's next line read, so the
host changes them only while the queue is stopped.

7 Grant and crossbar timing
===========================

One queue head is granted a cycle. A predicate granted in cycle t is written
into a free slot at the end of cycle t+1 and is active from cycle t+2, where
every sync check sees it. A sync at the head of its queue is granted only
when no slot and no grant in flight holds a predicate of its queue.

8 Resets
========

8.1 Core reset alone
--------------------

Every ready and valid output of the core domain (``axi_arvalid``,
``axi_rready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``,
``xlt_req_ready``, ``xlt_rsp_valid`` and ``xlt_fill_ready``) is driven by a
register that the reset clears. It is low after the first rising edge of
``clk`` that samples ``rst_n`` low, and stays low for as long as ``rst_n`` is
low. A handshake at an edge that samples ``rst_n`` low does not count on
either side, because the interconnect and the pipeline are reset at the same
edge. No output is gated by ``rst_n`` directly, since the port budgets leave
no time for a path from one port to another.

After a core reset every queue is disabled, with counts 0 and QCTRL 0 (no
ERROR and ERROR_CODE 0, whatever error had stopped it), the slots are
empty, the generation is 0 and the tags are cleared (section 5.1). The
queue context memory keeps its contents. The ring node keeps forwarding
other nodes' packets, and answers this node's requests as section 3.2 says.
The staging register of section 3.3 is cleared. The core answers ring
requests again once the crossing has been cleared, within the bound of
section 3.2. A reset of one cycle is enough to reset the core, and is seen
by the ring side.

8.2 Ring reset alone
--------------------

After the first rising edge of ``ring_clk`` that samples ``ring_rst_n`` low,
and for as long as it stays low, ``ring_out_valid`` is low and incoming flits
are dropped. After it the node has no packet in progress, no buffered flit and no
outstanding request. A register request that the core was carrying out
completes in the core, and its response is discarded. The queues, slots and
tags are not affected.

9 Scan
======

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high. Core flip-flops
are on chains 0 to 7 and ring flip-flops on chain 8. The chains invert data
at some stages, so a pattern must be shifted in and out through the whole
chain. In functional mode ``scan_en`` is 0.
