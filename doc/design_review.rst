.. ============================================================================
.. design_review.rst
.. Failing cases found in the plan and their cover
.. ============================================================================

=================================
Willowherb-IQE design review
=================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each fault that was shown with a failing case is listed below with its
severity, the fix that the plan or the specification now holds, and the test
or run that covers it. Test names are those of the testbench (its runs are
given in parentheses), and model names are the Murphi models of the ordering
protocol. DR-01 to DR-15 come from the first review and SR rows from a second
review of the plan. A cover marked open has not passed yet. Every test named
below passed in the sign-off command's bench check of commit e691db4. Both
models passed and all seven bad variants were caught (``make -C model all
bad``) on commit e8214bf, whose model files are those of e691db4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A fill whose generation is stale is dropped and also cancels the
       write-back of its way, so the old tag A stays valid over the
       pipeline's new data for page B.
     - high
     - A fill always writes its way, with an invalid entry when it is stale.
     - test_stale_fill (ordering), cycle model bad variant 4
   * - DR-02
     - Write-backs and single-page reads shared the scan's one cycle in four,
       so a VMID-wide scan with hits under full lookup load took about 3,070
       cycles, and fills had no share at all.
     - high
     - Every fourth cycle is reserved for the scan read. Other operations
       share free cycles with a 16-cycle starvation limit, and lookup reads
       queue no write-backs.
     - test_scan_share (scan_share), FIGURE scan_cycles (workload)
   * - DR-03
     - A walk cache fill and a scan read of the same set each build a write
       from the same old word, and the second write undoes the first.
     - high
     - Every walk cache write is a locked read and write whose read also
       clears ways matching active predicates.
     - test_walk_fill_meets_scan, test_walk_fill_during_scan (ordering),
       cycle model bad variant 3
   * - DR-04
     - One global generation discarded about 95% of fills at a realistic
       predicate rate.
     - medium
     - The last eight predicates are kept with their numbers, and a fill is
       invalidated only by a later matching one or by age.
     - fill acceptance printed by test_workload (151 of 158 fills kept), at
       one predicate per 60 cycles over 8 VMIDs and walks of 20 to 300
       cycles, which is not the rate of the finding; no bar is set
   * - DR-05
     - During a scan every lookup of its VMID missed, even for entries filled
       after the scan had cleared their set, and a second fill left two
       valid copies of one tag.
     - medium
     - Suppression applies only to sets that the predicate has not yet read
       and cleared, and two matching ways report the lowest.
     - test_fill_behind_scan, test_duplicate_way (ordering)
   * - DR-06
     - A ring reset moves a Gray pointer by several bits at once, so the core
       sees a phantom entry, and a core reset shorter than a ring period can
       go unseen.
     - high
     - Pointers are cleared through a request and acknowledge handshake that
       holds until acknowledged, and ports stay not ready until it ends.
     - test_core_reset (one-cycle reset, reset stepped across a register
       read), test_ring (ring reset alone, stepped through a register read)
   * - DR-07
     - AXI transfers outstanding across a core reset leave stale beats or a
       W without its AW in the interconnect.
     - high
     - rst_n is also the AXI ARESETn (integration requirement).
     - test_core_reset (reads and a completion write outstanding)
   * - DR-08
     - Lookups and fills across a core reset lose their answer, and a reset
       generation can match a stale fill again.
     - high
     - The translation pipeline is reset with rst_n (integration
       requirement).
     - test_core_reset (lookups outstanding)
   * - DR-09
     - Tag macros are never initialized, so valid bits are unknown after
       reset.
     - high
     - A 256-cycle clear of all tag macros after every core reset, with
       lookup and fill ready low until it ends.
     - every run checks ready low for the clear; the four-state
       simulation of the RTL (make four-state)
   * - DR-10
     - With scan_en held by case analysis in both modes, the scan-enable
       network is never timed.
     - high
     - scan_en is held at 0 in func only and is a timed input in shift.
     - early sign-off run in both modes (make early: sdc, constrained);
       whole sign-off run estimates in both modes (slack, sdc, constrained)
   * - DR-11
     - With axi_arready captured in a register, an accepted AR is driven
       again in the next cycle and accepted twice.
     - high
     - axi_arready, axi_awready and axi_wready drive the load enables of
       their channel's output registers.
     - AXI protocol assertions in test_axi_stress (ready toggling every
       cycle), run place-slots6
   * - DR-12
     - Four tag macros and the walk cache with their channels do not fit in
       the east half of the south row.
     - medium
     - The match array takes about 130 um in the south, and the command path
       moves west.
     - run place-slots6 and make check-floorplan
   * - DR-13
     - The instance count taken at synthesis leaves out what later stages
       add, which would set NUM_SLOTS for size alone.
     - medium
     - The count includes those additions, estimated from the first
       placement.
     - record of the slot count (runs)
   * - DR-14
     - M2 rails and M8 straps are both horizontal, so only rails lying under
       a strap connect.
     - medium
     - Rails reach vertical M9 straps through via stacks, and M8 ties the M9
       straps over the macros.
     - make check-floorplan (grid layers); grid and ir (1.15% drop) of the
       whole sign-off run estimates
   * - DR-15
     - A predicate written into a slot after a lookup's read cycle was never
       compared with it, yet the rule promised suppression.
     - medium
     - Rule 1 covers predicates active in the compare cycle, and a sync
       waits for lookups in flight.
     - test_predicate_in_pipeline (ordering), cycle model
   * - SR-1
     - A lookup accepted after a fill's handshake but before its tag write
       hits the old tag of that way, while the pipeline already holds the
       new data.
     - high
     - From a fill's handshake until its tag write, lookups miss on that
       fill's cache, set and way.
     - test_fill_hides_old_tag (ordering), cycle model bad variant 1
   * - SR-2
     - A line read returns entries beyond the tail that still hold old
       commands, and the decoder later takes them as the new ones.
     - high
     - The tail is recorded at each read, only commands below it are kept,
       and the line is read again for the rest.
     - test_line_reuse (errors)
   * - SR-3
     - The generation taken when the response register loads counts a
       predicate that entered after the compare, so a stale fill is written
       valid.
     - high
     - The generation is taken in the compare cycle, with the slot state
       that the lookup is compared against.
     - test_walk_hit_then_predicate (ordering), cycle model bad variant 2
   * - SR-4
     - A response inserted into an empty flit slot is split by another
       node's packet that arrives in the next cycle.
     - high
     - A four-flit bypass buffer: a response starts only between packets
       with the buffer empty, and passing flits wait in it.
     - test_ring (responses inserted into passing traffic)
   * - SR-5
     - A register request passed to the core before a core reset never gets
       a response, and the ring master waits forever.
     - medium
     - The ring node records the request and answers it with an error when
       the core is reset.
     - test_core_reset (request in progress answered with ERROR, reset
       stepped across a register read)

2 Release 1.2 findings
======================

The LEAF change of release 1.2 (interface specification, section 4) was
reviewed in its text before the specification was changed, and again as an
RTL patch. The findings are listed below. LR-1 and LR-2 come from the text,
LR-3 to LR-5 from the patch. Covers are the testbench's leaf run
(``+test=leaf``), the tag port model, the four LEAF faults and the ECO's own
stages. Each cover ran and passed on release 1.2, which can still be built
from commit 95cd315. The leaf run and the faults passed in the whole
sign-off run of the ECO configuration, with ``--record`` on commit cf1330e
and again in ``make signoff`` from a fresh clone of the release. The scan
shift simulation and the estimate passed in the ECO's own stages and checks
(record of the LEAF ECO), and the model variants were caught as the model
notes record them. Main holds the LEAF change in its RTL and testbench and
no longer has the ECO configuration or its targets. There the leaf run is
one of the testbench's runs and the four faults are ``[[fault]]`` entries of
signoff/iqe.toml, and a row whose cover needed the ECO names its release 2.0
equivalent where one exists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1 (DR-16)
     - If the fill window left leaf predicates out of its count, a walk
       cache fill behind a matching non-leaf predicate and then leaf
       predicates could be judged against a history that no longer holds
       the non-leaf one, and be written valid over stale data.
     - high
     - The window limit counts every predicate for both caches. Only the
       match ignores leaf predicates for a walk cache fill.
     - nine leaf predicates with no match written invalid (leaf),
       fault leaf_out_of_window, cycle model bad variant 6
   * - LR-2 (DR-17)
     - The LEAF bits are new state that the released scan chains do not
       reach, so the ECO would leave about 30 flip-flops without scan.
     - medium
     - The LEAF bits are scan flip-flops. The ECO stitched them into the
       core chains and reported the chains' new lengths, and on main they
       are stitched by location with every other core flip-flop.
     - the ECO's stitch report and the scan shift simulation of the ECO's
       final netlist (make eco-own-checks), run on release 1.2 at commit
       95cd315; on main, scan shift through every chain of the final
       netlist (make scan-shift-final)
   * - LR-3
     - A LEAF field inside the predicate structure would shift the
       flattened bit numbers of every slot, head and history register, so
       the ECO could not pair the released registers by name.
     - medium
     - LEAF is held in registers of its own beside the structure, and
       every released register keeps its name and bit.
     - the ECO estimate, which paired all 6,773 released flip-flops by
       name, and equiv and rtl of the ECO sign-off configuration, run on
       release 1.2 at commit 95cd315; none on main, whose layout is rebuilt
       from the RTL and pairs no registers with release 1.2's
   * - LR-4
     - Decoding bit 14 for every invalidation would keep walk cache entries
       on INV_ALL, INV_VMID and INV_ASID, which have no page range.
     - high
     - LEAF is taken only where the command uses a page range (INV_VA and
       INV_VA_VMID).
     - bit 14 on every other opcode (leaf), fault leaf_on_inv_vmid
   * - LR-5
     - A leaf predicate whose match reached the walk cache lookup rules
       would hide walk cache hits that no invalidation covers.
     - medium
     - The leaf bit removes the slot from every walk cache match, which the
       write-back, the locked write and the lookup rules all use.
     - walk cache lookup not hidden by a leaf predicate but hidden by a
       non-leaf one (leaf), fault leaf_ignored, cycle model bad variants 5,
       7, 8 and 9

3 Release 2.0 findings
======================

The change of release 2.0, the 950 MHz speed grade (design plan, section
11), was reviewed once by reading it against the budgets before work began.
The findings are listed below. Their covers are runs and documents of
release 2.0 and stay open until those runs have passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The endpoints that fail at 1,052 ps were first counted on release
       1.1's layout. Release 2.0 starts from release 1.2's function, whose
       LEAF gates lie in the walk cache and fill window match paths. An
       endpoint through a LEAF gate with 140 ps at 850 MHz on release 1.1
       has about 110 ps on release 1.2, so it fails at 1,052 ps without
       being on the list.
     - medium
     - The starting list is taken from release 1.2's sign-off timing and
       counted again after the first synthesis and placement at 1,052 ps.
     - run record of the first placement at 1,052 ps (runs/)
   * - DR-19
     - The drop limit was checked with the macro powers of 850 MHz. The tag
       macros are read in every cycle, so their power grows by
       1,176/1,052 = 1.118. With 3.5 mW kept, a point in the tag rows where
       2.5 points of a 2.8% drop come from the macros reads 2.8% but is
       3.1%.
     - medium
     - The assumed macro powers of the limit are scaled to 3.92, 1.68 and
       0.56 mW, which tightens the check.
     - sign-off ir check of release 2.0
   * - DR-20
     - Timing closed by upsizing in the fixed outline crowds the macro
       channels, which are already the known risk. Each 1% of added cell
       area adds about 0.22 points of utilization there, so 10% growth
       gives about 58%.
     - medium
     - Vt swaps, restructuring and placement come before upsizing. Cell
       area, utilization and the Vt split are reported beside release
       1.2's, with the growth by path class.
     - placement and final counts, global-route overflow, ``make
       area-by-class`` against release 1.2 (runs/)
   * - DR-21
     - The hand-off was given as the netlist, the timing models and the
       SPEF only. The layout is rebuilt, so the GDS changes as well, and a
       top that merges release 1.2's GDS with the new netlist fails LVS at
       the first resized cell. Each block also draws about 12% more
       current through the same supply pins, and the top's drop adds to
       the block's.
     - medium
     - Every view is handed off again, with the abstract unchanged. The
       integration notes give the power of each rail at 950 MHz and ask
       the top to redo the merge, LVS and its drop analysis.
     - make views and the abstract comparison with release 1.2 (make
       lef-check), integration notes
   * - DR-22
     - The generation bound was stated in time at 850 MHz, as 65,535
       entries or at least 77 us. At 1,052 ps that is 68.9 us. A walk of
       70 us with a predicate entering in every cycle sees the 16-bit
       generation wrap, so its fill is checked against the last four
       predicates only and can write a tag that an earlier predicate,
       already synced, invalidated.
     - medium
     - The specification and the integration notes give the bound as
       65,535 entries, at least 68.9 us at 950 MHz.
     - the integration requirement on the generation bound (integration
       notes and specification); no port test can cover a longer walk

4 Release 2.1 findings
======================

Release 2.1 mends two defects of the tag-port arbiter, which break rules of
the interface specification (section 5.2) without corrupting a translation.
The change was reviewed by reading before it was written, against the rules
of the design plan for an RTL change at 950 MHz (section 11.2): the cycle
latencies, the throughput figure and the specified behaviour of every port.
DR-23 to DR-25 are the defects, DR-26 and DR-27 come from that reading.
The cycle model of the tag port credits a read's hits in its compare cycle
and retires a predicate in the same step, so it holds neither delay and
covers none of these rows. Every test named below passed in the whole
sign-off run with ``--record`` on commit 7940d35, in the bench and on both
netlists, and each fails on release 2.0's RTL in the event-driven simulator.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - Under a lookup in every cycle, one translation cache fill drops
       ``xlt_req_ready`` in two cycles, once when it has waited 16 cycles
       and again in the cycle in which it is granted, because its wait count
       clears only at the end of that cycle. A single-page read does the
       same, and a walk cache fill drops ready four times.
     - low
     - A class that is granted in the current cycle is left out of the
       starvation drop, so each operation drops ready once.
     - scan_share run, test_fill_drops and test_single_read_drops
   * - DR-24
     - A scan read that compares in the cycle in which a predicate retires
       queues its write-back one cycle later with that predicate's hits, so
       a translation cache entry filled after the predicate's own reads is
       cleared after its sync has completed.
     - medium
     - A read's hits are credited only to slots that are active in both its
       compare cycle and its enqueue cycle.
     - scan_share run, test_late_clear_page
   * - DR-25
     - The walk cache locked write takes its clear from the predicates
       active at the locked read, and under load it is written up to about
       20 cycles later, after a matching predicate has retired and its sync
       has completed.
     - medium
     - The locked read keeps, for each way, the slots that matched it, and
       drops a slot from that mask in every cycle in which the slot is free.
       The write clears a way only for a slot that is still active.
     - scan_share run, test_late_clear_walk
   * - DR-26
     - A slot that retires while a locked write waits can take a new
       predicate before the write, and would then clear the way for a
       predicate that entered after the locked read.
     - medium
     - A slot is free for at least one cycle between two predicates, so the
       mask, dropped in every free cycle, never passes to the new predicate.
     - by reading (the slot's free-on-write assertion holds it)
   * - DR-27
     - The new terms must not lengthen a path at 1,052 ps. The starvation
       drop now reads the grant, which follows the registered lookup valid
       and no port, and the write-back push and the locked write data read
       the slots' active flip-flops.
     - low
     - No port path is added. Timing is judged on the new layout.
     - whole sign-off run of release 2.1
