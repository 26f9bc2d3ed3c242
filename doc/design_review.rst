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
protocol. DR rows come from the first review and SR rows from a second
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
LR-3 to LR-5 from the patch. Covers are those of the patched copy's
testbench (run ``+test=leaf``), the tag port model and the ECO's own
stages. Each cover has run and passed: the leaf run and the four faults in
the whole sign-off run of signoff/iqe_eco.toml with ``--record`` on commit
cf1330e, the scan shift simulation and the estimate in the ECO's own
stages and checks (record of the LEAF ECO), and the model variants as the
model notes record them.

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
     - The LEAF bits are scan flip-flops, stitched into the core chains by
       the ECO, which reports the chains' new lengths.
     - the ECO's stitch report and the scan shift simulation of the ECO's
       final netlist (make eco-own-checks, scan-shift-final)
   * - LR-3
     - A LEAF field inside the predicate structure would shift the
       flattened bit numbers of every slot, head and history register, so
       the ECO could not pair the released registers by name.
     - medium
     - LEAF is held in registers of its own beside the structure, and
       every released register keeps its name and bit.
     - the ECO estimate, which pairs all 6,773 released flip-flops by name;
       equiv and rtl of the ECO sign-off configuration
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
