diff --git a/design.json b/design.json
index 53b3acd..a14cb2b 100644
--- a/design.json
+++ b/design.json
@@ -61,7 +61,8 @@
       "+test=core_reset +seed=7",
       "+test=ring +seed=8",
       "+test=workload +seed=9",
-      "+test=axi_stress +seed=10"
+      "+test=axi_stress +seed=10",
+      "+test=leaf +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/README.rst b/tb/README.rst
index fe88c10..1e698aa 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,6 +73,13 @@ answer. These cases are listed below.
 * A predicate whose number is only known as a range clears or keeps an entry
   within that range.
 
+From release 1.2 an INV_VA or INV_VA_VMID with command bit 14 (LEAF) set
+covers translation cache entries as it would without the bit, and no walk
+cache entry. Every other opcode ignores the bit. STATUS must read LEAF_CAP
+as 1. The model counts the walk cache hits that it required only because the
+covering predicate had LEAF set, and the leaf run needs at least 20 of them
+in its random part.
+
 3 Runs
 ======
 
@@ -142,6 +149,12 @@ workload      test_workload                              scan figure, sustained
                                                          acceptance rate
 axi_stress    test_axi_stress                            ready toggling every cycle, random latency and
                                                          interleaving, ring wrap on six queues
+leaf          test_leaf_single_page, test_leaf_scan,     LEAF_CAP and every LEAF case of section 7
+              test_leaf_lookup_hiding,
+              test_leaf_walk_fill_window,
+              test_leaf_scan_share,
+              test_leaf_other_opcodes,
+              test_leaf_random, test_leaf_core_reset
 ============= ========================================== ==================================================
 
 Every run also checks the tag clear after each core reset (lookup and fill
@@ -275,7 +288,64 @@ above the one before the release. The last cycle is the reserved cycle that
 follows the last ``xlt_req_ready`` drop of the longest run of drops spaced
 exactly four cycles apart. N is the last cycle minus the first plus one.
 
-7 Not checked
+7 Leaf predicates
+=================
+
+The leaf run (``+test=leaf``) holds the LEAF cases below, one after the
+other. Each prints a line ``leaf scenario '...': holds`` and fails the run
+when any check inside it failed. Every lookup of the run is also judged by
+the reference model. A plain twin is the same command without LEAF.
+
+================================ ==============================================================
+Test                             Case and required outcome
+================================ ==============================================================
+test_leaf                        STATUS reads LEAF_CAP 1.
+test_leaf_single_page            INV_VA and INV_VA_VMID with LEAF and RANGE 0, under lookups of
+                                 the page in every cycle. The page misses in the translation
+                                 cache, its region keeps hitting in the walk cache, and the
+                                 next page and another ASID keep their entries. The plain twin
+                                 of the INV_VA then takes the region.
+test_leaf_scan                   INV_VA with LEAF and RANGE 12 under lookups of the walk
+                                 entries in its range, then INV_VA_VMID with LEAF and RANGE 40.
+                                 Pages in the range miss, pages outside it hit, and every walk
+                                 entry hits until the plain twin of the INV_VA takes those in
+                                 its range.
+test_leaf_lookup_hiding          a leaf INV_VA_VMID scan and a plain INV_VMID scan of another
+                                 VMID, whose walk entries share the sets, enter together. The
+                                 plain twin of the leaf scan enters from a third queue about
+                                 100 cycles later. Lookups in every cycle of the leaf VMID's
+                                 walk entries must hit before the twin enters and miss after
+                                 it, with at least 20 misses before the leaf scan's sync.
+test_leaf_walk_fill_window       a walk cache and a translation cache fill with the generation
+                                 of a miss, after eight leaf predicates over the key (walk
+                                 entry kept, page invalid), after leaf and plain predicates
+                                 over it (both invalid), after nine leaf predicates over other
+                                 keys (both invalid), after eight of them (both kept), and
+                                 during a leaf scan over the key (walk entry kept, page
+                                 invalid).
+test_leaf_scan_share             a leaf and a plain INV_VA of all pages, of two VMIDs, enter
+                                 together under lookup load, with walk fills of both VMIDs
+                                 during the scan. The one-in-four pattern lasts at least 256
+                                 and fewer than 480 periods, both syncs complete after 256
+                                 periods, the leaf VMID keeps its walk entries and fills, and
+                                 the plain VMID loses all of its entries.
+test_leaf_other_opcodes          INV_ASID, INV_VMID and INV_ALL with bit 14, each followed by a
+                                 SYNC with bit 14, have cleared their walk entries when the
+                                 sync completes and make an older walk fill invalid. The
+                                 illegal opcodes 0x06 and 0x84 with bit 14 stop the queue with
+                                 ILLEGAL and move neither the generation nor any entry, and the
+                                 sync behind them waits for the restart.
+test_leaf_random                 32 rounds of one or two random predicates and a SYNC on four
+                                 queues, with LEAF set on three in four and ranges from 0 to
+                                 63, under random lookups with fills after misses. The model
+                                 judges every lookup.
+test_leaf_core_reset             a core reset while a leaf INV_VA_VMID scan runs. The slots,
+                                 the generation and the tags are clear after it, LEAF_CAP still
+                                 reads 1, and plain and leaf predicates and fill windows behave
+                                 as before the reset.
+================================ ==============================================================
+
+8 Not checked
 =============
 
 The following are not checked by the bench.
@@ -290,6 +360,9 @@ The following are not checked by the bench.
 * Whether an answer that begins within six ring cycles of the start of a
   core reset carries ERROR. The specification gives no bound on when the
   ring side sees the reset.
+* That a leaf predicate reads its sets in the same cycles as its plain twin.
+  Only the one-in-four pattern of a scan and the retirement of a shared scan
+  are checked.
 * The wait of a SYNC for lookups in flight when its last predicate retires.
   A lookup that compared before the predicate entered is answered before
   the predicate can retire, so the pinned SYNC case holds even without
diff --git a/tb/iqe_ref_model.sv b/tb/iqe_ref_model.sv
index 481c0d3..ac90390 100644
--- a/tb/iqe_ref_model.sv
+++ b/tb/iqe_ref_model.sv
@@ -112,6 +112,8 @@ module iqe_ref_model
   int checks = 0;
   int num_slots = 0;
   int maybe_answers = 0;
+  int leaf_spared = 0;
+  bit leaf_blind = 0;
 
   // ---------------------------------------------------------------- register state
   word_t      base_lo [16], base_hi [16], cmpl_lo [16], cmpl_hi [16];
@@ -191,8 +193,19 @@ module iqe_ref_model
     return (bits > 36) ? 36 : bits;
   endfunction
 
-  // Predicate against an entry; walk cache entries cover VA[47:21].
+  function automatic bit is_leaf(logic [127:0] command);
+    return command[14] && opcode(command) inside {OP_INV_VA, OP_INV_VA_VMID};
+  endfunction
+
+  // Predicate against an entry; walk cache entries cover VA[47:21], and a
+  // leaf predicate covers none of them.
   function automatic bit covers(logic [127:0] command, logic target, key_t key);
+    if (target && is_leaf(command) && !leaf_blind) return 0;
+    return covers_any(command, target, key);
+  endfunction
+
+  // The same predicate without LEAF
+  function automatic bit covers_any(logic [127:0] command, logic target, key_t key);
     logic [15:0] vmid = command[31:16];
     logic [15:0] asid = command[47:32];
     logic [35:0] vpn  = command[111:76];
@@ -523,8 +536,9 @@ module iqe_ref_model
     if (num_slots == 0 && data[31:24] >= 2 && data[31:24] <= 6) num_slots = data[31:24];
     if (data[31:24] != 8'(num_slots))
       fail($sformatf("STATUS.NUM_SLOTS reads %0d, expected %0d", data[31:24], num_slots));
-    if ((data & 32'h00FF_C0FE) != 0 || data[15:8] >> num_slots != 0)
+    if ((data & 32'h00FF_C0FC) != 0 || data[15:8] >> num_slots != 0)
       fail($sformatf("STATUS reads %h with bits set outside its fields", data));
+    if (!data[1]) fail($sformatf("STATUS reads %h with LEAF_CAP clear", data));
     if (data[15:8] == 0) begin
       foreach (preds[i])
         if (preds[i].nmax <= gen_seen && preds[i].evidence < sent && preds[i].retired_by < 0)
@@ -686,6 +700,13 @@ module iqe_ref_model
                      name, key.vmid, key.asid, key.vpn, accepted, gen,
                      hit ? "hit" : "miss", way));
     if (!hit && way != 0) fail($sformatf("%s miss reports way %0d", name, way));
+
+    // walk cache hits that a leaf predicate would have hidden without LEAF
+    if (target && hit && allowed[way] && way_state(target, set, way, key, accepted, gen) == HIT) begin
+      leaf_blind = 1;
+      if (way_state(target, set, way, key, accepted, gen) != HIT) leaf_spared++;
+      leaf_blind = 0;
+    end
   endfunction
 
   // ============================================================================
diff --git a/tb/iqe_tb.sv b/tb/iqe_tb.sv
index 799023e..7e2a848 100644
--- a/tb/iqe_tb.sv
+++ b/tb/iqe_tb.sv
@@ -2518,6 +2518,673 @@ module iqe_tb
     u_axi.set_modes(0);
   endtask
 
+  // ============================================================================
+  // Test: leaf-only range invalidation
+  // ============================================================================
+
+  localparam int LEAF_BIT = 14;
+
+  function automatic logic [127:0] with_leaf(logic [127:0] value);
+    value[LEAF_BIT] = 1'b1;
+    return value;
+  endfunction
+
+  // One line per scenario, failing when the scenario added errors
+  task automatic leaf_verdict(string scenario, int errors_before);
+    int added = total_errors() - errors_before;
+    if (added != 0) fail($sformatf("leaf scenario '%s' does not hold (%0d errors)", scenario, added));
+    else $display("leaf scenario '%s': holds", scenario);
+  endtask
+
+  // Both caches from one lookup
+  task automatic expect_entry(key_t key, bit page_hit, int page_way, bit walk_hit, int walk_way,
+                              string what);
+    lookup_t result;
+    lookup(key, result);
+    if (result.tc_hit != page_hit || (page_hit && result.tc_way != 3'(page_way)))
+      fail($sformatf("%s: lookup %h expected translation hit %0d way %0d, got hit %0d way %0d",
+                     what, key, page_hit, page_way, result.tc_hit, result.tc_way));
+    if (result.wc_hit != walk_hit || (walk_hit && result.wc_way != 2'(walk_way)))
+      fail($sformatf("%s: lookup %h expected walk hit %0d way %0d, got hit %0d way %0d",
+                     what, key, walk_hit, walk_way, result.wc_hit, result.wc_way));
+  endtask
+
+  task automatic pool_load(key_t keys [$]);
+    u_xlt.pool = keys;
+    u_xlt.miss_keys = 0;
+    u_xlt.keep_answers = 4000;
+    u_xlt.answered.delete();
+    u_xlt.offer_every_cycle = 1;
+  endtask
+
+  task automatic pool_stop();
+    u_xlt.offer_every_cycle = 0;
+    u_xlt.wait_quiet();
+    u_xlt.pool.delete();
+  endtask
+
+  // Answers kept for keys, with generations from low to high, accepted before a cycle
+  function automatic void count_answers(key_t keys [$], int low, int high, longint latest,
+                                        output int walk_hits, output int walk_misses,
+                                        output int page_hits);
+    walk_hits = 0;
+    walk_misses = 0;
+    page_hits = 0;
+    foreach (u_xlt.answered[i]) begin
+      bit mine = 0;
+      foreach (keys[k]) if (keys[k] == u_xlt.answered[i].key) mine = 1;
+      if (!mine || int'(u_xlt.answered[i].gen) < low || int'(u_xlt.answered[i].gen) > high
+          || u_xlt.answered[i].accepted >= latest) continue;
+      if (u_xlt.answered[i].wc_hit) walk_hits++;
+      else walk_misses++;
+      if (u_xlt.answered[i].tc_hit) page_hits++;
+    end
+  endfunction
+
+  // First lookup accepted with at least the given generation
+  function automatic longint first_answer_from(int gen);
+    foreach (u_xlt.answered[i])
+      if (int'(u_xlt.answered[i].gen) >= gen) return u_xlt.answered[i].accepted;
+    return -1;
+  endfunction
+
+  // Syncs up to the next line start, so that a held line can follow
+  task automatic line_start(int q);
+    int tail = u_model.tail[q];
+    if (tail % 4 == 0) return;
+    while (tail % 4 != 0) begin
+      put_command(q, tail, sync_command(32'h11A0_0000 + 32'(tail)));
+      tail++;
+    end
+    doorbell(q, tail);
+    wait_syncs(q);
+  endtask
+
+  task automatic fill_both(key_t key, int page_way, int walk_way, int gen);
+    fill(0, key, page_way, gen);
+    fill(1, key, walk_way, gen);
+  endtask
+
+  // ---------------------------------------------------------------- single page
+  task automatic test_leaf_single_page(int q);
+    key_t page   = make_key(16'h0211, 16'h0001, 36'h0_0123_4A57);
+    key_t next   = make_key(16'h0211, 16'h0001, 36'h0_0123_4A58);
+    key_t other  = make_key(16'h0211, 16'h0002, 36'h0_0123_4A57);
+    key_t second = make_key(16'h0211, 16'h0003, 36'h0_0125_6C19);
+    int   errors_before = total_errors();
+    int   gen = 0, walk_hits = 0, walk_misses = 0, page_hits = 0;
+
+    current_gen(gen);
+    fill_both(page, 1, 1, gen);
+    fill_both(other, 3, 2, gen);
+    fill_both(second, 4, 3, gen);
+    fill(0, next, 2, gen);
+    repeat (80) @(posedge clk);
+    expect_entry(page, 1, 1, 1, 1, "leaf single page, entry before");
+
+    // INV_VA with LEAF under lookups of its page in every cycle
+    pool_load('{page});
+    run_predicate(q, with_leaf(command(OP_INV_VA, page.vmid, page.asid, page.vpn, 0)));
+    pool_stop();
+    count_answers('{page}, gen + 1, gen + 1, cycle, walk_hits, walk_misses, page_hits);
+    $display("leaf single page: %0d walk hits, %0d walk misses and %0d translation hits after the entry",
+             walk_hits, walk_misses, page_hits);
+    if (walk_hits == 0 || walk_misses != 0)
+      fail($sformatf("leaf single page: %0d walk misses of %0d lookups after the entry",
+                     walk_misses, walk_hits + walk_misses));
+    expect_entry(page, 0, 0, 1, 1, "leaf INV_VA, its page");
+    expect_hit(next, 2, "leaf INV_VA, next page of the region");
+    expect_entry(other, 1, 3, 1, 2, "leaf INV_VA, other ASID");
+
+    run_predicate(q, with_leaf(command(OP_INV_VA_VMID, second.vmid, 16'h0, second.vpn, 0)));
+    expect_entry(second, 0, 0, 1, 3, "leaf INV_VA_VMID, its page");
+    expect_entry(other, 1, 3, 1, 2, "leaf INV_VA_VMID, other page");
+
+    // the same command without LEAF takes the region
+    run_predicate(q, command(OP_INV_VA, page.vmid, page.asid, page.vpn, 0));
+    expect_entry(page, 0, 0, 0, 0, "INV_VA without LEAF, its page");
+    expect_entry(other, 1, 3, 1, 2, "INV_VA without LEAF, other ASID");
+    leaf_verdict("walk entry kept by a leaf single-page invalidation", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------- scan
+  // RANGE 12 covers eight regions from base. Walk entries sit in the first,
+  // second and last of them and just outside, translation entries at both
+  // ends and just outside.
+  task automatic test_leaf_scan(int q);
+    logic [15:0] vmid = 16'h0221;
+    logic [35:0] base = 36'h0_0340_0000;
+    key_t pages_in [$], pages_out [$], walks_in [$], walks_out [$];
+    int   errors_before = total_errors();
+    int   gen = 0, walk_hits = 0, walk_misses = 0, page_hits = 0;
+
+    pages_in  = '{make_key(vmid, 16'h0001, base + 36'h001), make_key(vmid, 16'h0001, base + 36'h7A3),
+                  make_key(vmid, 16'h0001, base + 36'hFFF)};
+    pages_out = '{make_key(vmid, 16'h0001, base + 36'h1000), make_key(vmid, 16'h0001, base - 36'h1),
+                  make_key(vmid, 16'h0002, base + 36'h010)};
+    walks_in  = '{make_key(vmid, 16'h0001, base + 36'h0C4), make_key(vmid, 16'h0001, base + 36'h2C5),
+                  make_key(vmid, 16'h0001, base + 36'hFC6)};
+    walks_out = '{make_key(vmid, 16'h0001, base + 36'h10C7), make_key(vmid, 16'h0001, base - 36'h139),
+                  make_key(vmid, 16'h0002, base + 36'h4C8)};
+    current_gen(gen);
+    foreach (pages_in[i])  fill(0, pages_in[i], i, gen);
+    foreach (pages_out[i]) fill(0, pages_out[i], 4 + i, gen);
+    foreach (walks_in[i])  fill(1, walks_in[i], 1, gen);
+    foreach (walks_out[i]) fill(1, walks_out[i], 2, gen);
+    repeat (80) @(posedge clk);
+
+    // leaf INV_VA scan under lookups of the walk entries in its range
+    pool_load(walks_in);
+    run_predicate(q, with_leaf(command(OP_INV_VA, vmid, 16'h0001, base + 36'h123, 12)));
+    pool_stop();
+    count_answers(walks_in, gen + 1, gen + 1, cycle, walk_hits, walk_misses, page_hits);
+    $display("leaf scan: %0d walk hits and %0d walk misses in the range after the entry",
+             walk_hits, walk_misses);
+    if (walk_hits < 100 || walk_misses != 0)
+      fail($sformatf("leaf scan: %0d walk misses of %0d lookups in its range",
+                     walk_misses, walk_hits + walk_misses));
+    foreach (pages_in[i])  expect_miss(pages_in[i], "leaf INV_VA scan, page in the range");
+    foreach (pages_out[i]) expect_hit(pages_out[i], 4 + i, "leaf INV_VA scan, page outside the range");
+    foreach (walks_in[i])  expect_walk(walks_in[i], 1, 1, "leaf INV_VA scan, region in the range");
+    foreach (walks_out[i]) expect_walk(walks_out[i], 1, 2, "leaf INV_VA scan, region outside the range");
+
+    // RANGE above 36 acts as 36: every page of the VMID
+    run_predicate(q, with_leaf(command(OP_INV_VA_VMID, vmid, 16'h0, 36'h5_5555_5555, 40)));
+    foreach (pages_out[i]) expect_miss(pages_out[i], "leaf INV_VA_VMID, RANGE 40");
+    foreach (walks_in[i])  expect_walk(walks_in[i], 1, 1, "leaf INV_VA_VMID, RANGE 40");
+    foreach (walks_out[i]) expect_walk(walks_out[i], 1, 2, "leaf INV_VA_VMID, RANGE 40");
+
+    // the same scan without LEAF
+    run_predicate(q, command(OP_INV_VA, vmid, 16'h0001, base + 36'h123, 12));
+    foreach (walks_in[i])  expect_walk(walks_in[i], 0, 0, "INV_VA scan without LEAF, region in the range");
+    foreach (walks_out[i]) expect_walk(walks_out[i], 1, 2, "INV_VA scan without LEAF, region outside the range");
+    leaf_verdict("walk entries kept by a leaf scan", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------- lookups against active predicates
+  // A leaf scan L and a plain scan M of another VMID enter together, and the
+  // plain twin N of L follows from a third queue while L runs. Walk entries
+  // of both VMIDs share sets, so M's reads queue walk write-backs of the
+  // sets that hold L's regions. L's regions must hit until N enters, and
+  // miss from then on.
+  task automatic test_leaf_lookup_hiding(int qa, int qb, int qc);
+    logic [15:0]  vmid = 16'h0231, other_vmid = 16'h0232;
+    logic [127:0] leaf_scan = with_leaf(command(OP_INV_VA_VMID, vmid, 16'h0, 36'h0, 36));
+    logic [127:0] twin = leaf_scan;
+    key_t   kept [$], cleared [$], both [$];
+    int     errors_before = total_errors();
+    int     gen = 0, tail = 0, walk_hits = 0, walk_misses = 0, page_hits = 0;
+    longint retired = 0, twin_entry = 0, released = 0;
+
+    twin[LEAF_BIT] = 1'b0;
+    for (int s = 0; s < 16; s++) begin
+      logic [35:0] vpn = 36'h0_0600_0000 + (36'(4 * s) << 9) + 36'(16 * s + 3);
+      kept.push_back(make_key(vmid, 16'h0001, vpn));
+      cleared.push_back(make_key(other_vmid, 16'h0001, vpn));
+    end
+    both = {kept, cleared};
+    line_start(qa);
+    line_start(qb);
+    current_gen(gen);
+    foreach (kept[i]) begin
+      fill_both(kept[i], i % 8, 0, gen);
+      fill(1, cleared[i], 1, gen);
+    end
+    repeat (80) @(posedge clk);
+
+    tail = u_model.tail[qc];
+    put_command(qc, tail, twin);
+    put_command(qc, tail + 1, sync_command(32'h7E1F_0000 + 32'(tail)));
+    queue_held(qa, '{leaf_scan});
+    queue_held(qb, '{command(OP_INV_VMID, other_vmid)});
+    pool_load(both);
+    released = cycle + 2;
+    release_reads_at(released);
+    restore_reads();
+    repeat (100) @(posedge clk);
+    doorbell(qc, tail + 2);
+    wait_syncs(qa);
+    wait_syncs(qb);
+    wait_syncs(qc);
+    repeat (40) @(posedge clk);
+    pool_stop();
+    retired = u_model.last_completion[qa];
+    twin_entry = first_answer_from(gen + 3);
+
+    // L and M are numbered gen + 1 and gen + 2 in either order, N gen + 3
+    count_answers(kept, gen + 1, gen + 2, cycle, walk_hits, walk_misses, page_hits);
+    $display("leaf lookups: %0d walk hits and %0d misses with the leaf scan active, before its twin",
+             walk_hits, walk_misses);
+    if (walk_hits < 20 || walk_misses != 0)
+      fail($sformatf("walk hit hidden by an active leaf predicate: %0d misses of %0d lookups",
+                     walk_misses, walk_hits + walk_misses));
+    count_answers(kept, gen + 2, gen + 3, cycle, walk_hits, walk_misses, page_hits);
+    if (page_hits != 0)
+      fail($sformatf("%0d translation hits on entries of active predicates", page_hits));
+    count_answers(kept, gen + 3, gen + 3, retired, walk_hits, walk_misses, page_hits);
+    $display("leaf lookups: %0d walk misses and %0d hits with the twin active, before the leaf scan's sync (twin seen from %0d, sync %0d)",
+             walk_misses, walk_hits, twin_entry, retired);
+    if (twin_entry < 0 || twin_entry >= retired || walk_misses < 20)
+      fail($sformatf("the plain twin seen from %0d, %0d lookups before the leaf scan's sync in %0d",
+                     twin_entry, walk_misses + walk_hits, retired));
+    count_answers(kept, gen + 3, gen + 3, cycle, walk_hits, walk_misses, page_hits);
+    if (walk_hits != 0)
+      fail($sformatf("walk lookup not hidden by a plain predicate with equal fields: %0d hits", walk_hits));
+    foreach (kept[i]) expect_entry(kept[i], 0, 0, 0, 0, "entry after the leaf scan and its twin");
+    foreach (cleared[i]) expect_walk(cleared[i], 0, 0, "walk entry after the plain scan");
+    leaf_verdict("walk lookup not hidden by an active leaf predicate, hidden by its plain twin", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------- fill window
+  // A lookup misses, the predicates run, and its miss fills both caches with
+  // the old generation.
+  task automatic leaf_window_case(int q, string name, key_t key, logic [127:0] preds [$],
+                                  bit walk_kept, bit page_kept);
+    lookup_t miss, result;
+    int      tail = u_model.tail[q];
+    int      gen = 0;
+    lookup(key, miss);
+    foreach (preds[i]) put_command(q, tail + i, preds[i]);
+    put_command(q, tail + preds.size(), sync_command(32'h3F11_0000 + 32'(tail)));
+    doorbell(q, tail + preds.size() + 1);
+    wait_syncs(q);
+    current_gen(gen);
+    if (gen - int'(miss.gen) != preds.size())
+      fail($sformatf("leaf fill window, %s: %0d predicates entered, planned %0d",
+                     name, gen - int'(miss.gen), preds.size()));
+    fill(1, key, 2, miss.gen);
+    fill(0, key, 6, miss.gen);
+    repeat (80) @(posedge clk);
+    lookup(key, result);
+    $display("leaf fill window, %s: walk hit %0d (expected %0d), translation hit %0d (expected %0d)",
+             name, result.wc_hit, walk_kept, result.tc_hit, page_kept);
+    expect_entry(key, page_kept, 6, walk_kept, 2, $sformatf("leaf fill window, %s", name));
+  endtask
+
+  task automatic test_leaf_walk_fill_window(int q);
+    int errors_before = total_errors();
+    logic [127:0] preds [$];
+    key_t key;
+
+    // eight leaf predicates over the key
+    key = make_key(16'h0241, 16'h0001, 36'h0_0A11_2233);
+    preds.delete();
+    for (int i = 0; i < 8; i++)
+      preds.push_back(with_leaf(i % 2 ? command(OP_INV_VA_VMID, key.vmid, 16'h0, key.vpn, i)
+                                      : command(OP_INV_VA, key.vmid, key.asid, key.vpn, i)));
+    leaf_window_case(q, "eight leaf matches", key, preds, 1, 0);
+
+    // a plain match among leaf ones
+    key = make_key(16'h0241, 16'h0002, 36'h0_0A12_3344);
+    preds = '{with_leaf(command(OP_INV_VA, key.vmid, key.asid, key.vpn, 0)),
+              command(OP_INV_VA_VMID, key.vmid, 16'h0, key.vpn, 0),
+              with_leaf(command(OP_INV_VA_VMID, key.vmid, 16'h0, key.vpn, 3))};
+    leaf_window_case(q, "a plain match among leaf matches", key, preds, 0, 0);
+
+    // nine and eight leaf predicates matching nothing
+    key = make_key(16'h0241, 16'h0003, 36'h0_0A13_4455);
+    preds.delete();
+    for (int i = 0; i < 9; i++)
+      preds.push_back(with_leaf(command(OP_INV_VA, 16'h0E03, 16'h0E03, 36'(i), 0)));
+    leaf_window_case(q, "nine leaf predicates matching nothing", key, preds, 0, 0);
+    key = make_key(16'h0241, 16'h0004, 36'h0_0A14_5566);
+    void'(preds.pop_back());
+    leaf_window_case(q, "eight leaf predicates matching nothing", key, preds, 1, 1);
+
+    // fills written while a leaf scan over them is active
+    begin
+      lookup_t miss;
+      int      tail = u_model.tail[q];
+      int      gen = 0;
+      longint  start = cycle;
+      bit      active = 0;
+      key = make_key(16'h0242, 16'h0001, 36'h0_0A15_6677);
+      lookup(key, miss);
+      put_command(q, tail, with_leaf(command(OP_INV_VA_VMID, key.vmid, 16'h0, 36'h0, 36)));
+      put_command(q, tail + 1, sync_command(32'h3F12_0000 + 32'(tail)));
+      doorbell(q, tail + 2);
+      while (gen == int'(miss.gen) && waiting(start, 2000, "the leaf scan")) current_gen(gen);
+      fill(1, key, 3, miss.gen);
+      fill(0, key, 5, miss.gen);
+      active = u_model.syncs_pending(q) != 0;
+      wait_syncs(q);
+      repeat (80) @(posedge clk);
+      if (!active) fail("leaf fill window: fills not taken while the leaf scan was active");
+      lookup(key, miss);
+      $display("leaf fill window, fills during a leaf scan over them: walk hit %0d (expected 1), translation hit %0d (expected 0)",
+               miss.wc_hit, miss.tc_hit);
+      expect_entry(key, 0, 0, 1, 3, "leaf fill window, fill during a leaf scan over it");
+    end
+    leaf_verdict("walk cache fill window with leaf predicates", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------- shared scan
+  // A leaf and a plain INV_VA scan of all pages, of two VMIDs, released
+  // together under lookup load. They share the scan pointer, so the
+  // one-in-four pattern lasts 256 periods, plus those lost to write-backs,
+  // and far fewer than two scans one after the other. Walk fills of the
+  // leaf VMID during the scan must stay.
+  task automatic test_leaf_scan_share(int qa, int qb);
+    logic [15:0] leaf_vmid = 16'h0251, plain_vmid = 16'h0252;
+    key_t   leafs [$], plains [$], walk_fills [$];
+    longint start = 0, first = 0, last = 0;
+    int     errors_before = total_errors();
+    int     gen = 0, extra = 0, periods = 0;
+
+    for (int s = 0; s < 32; s++) begin
+      logic [35:0] vpn = 36'h0_0700_0000 + (36'(2 * s) << 9) + 36'(8 * s + 5);
+      leafs.push_back(make_key(leaf_vmid, 16'h0001, vpn));
+      plains.push_back(make_key(plain_vmid, 16'h0001, vpn));
+    end
+    line_start(qa);
+    line_start(qb);
+    current_gen(gen);
+    foreach (leafs[i]) begin
+      fill_both(leafs[i], i % 4, 0, gen);
+      fill_both(plains[i], 4 + i % 4, 1, gen);
+    end
+    repeat (80) @(posedge clk);
+
+    queue_held(qa, '{with_leaf(command(OP_INV_VA, leaf_vmid, 16'h0001, 36'h0, 36))});
+    queue_held(qb, '{command(OP_INV_VA, plain_vmid, 16'h0001, 36'h0, 36)});
+    lookup_load(1);
+    start = cycle;
+    release_reads_at(cycle + 2);
+    restore_reads();
+    for (int i = 0; i < 16; i++) begin
+      key_t key = make_key(leaf_vmid, 16'h0002, 36'h0_0710_0000 + (36'(4 * i + 1) << 9) + 36'(i));
+      repeat (40) @(posedge clk);
+      current_gen(gen);
+      fill(1, key, 2, gen);
+      walk_fills.push_back(key);
+      fill(1, make_key(plain_vmid, 16'h0002, key.vpn), 3, gen);
+    end
+    wait_syncs(qa);
+    wait_syncs(qb);
+    repeat (40) @(posedge clk);
+    u_xlt.log_ready = 0;
+    lookup_load(0);
+
+    scan_pattern(start, cycle, first, last, extra);
+    periods = int'((last - first) / 4) + 1;
+    $display("leaf scan share: %0d reserved cycles from %0d to %0d, syncs in %0d and %0d",
+             periods, first, last, u_model.last_completion[qa], u_model.last_completion[qb]);
+    if (periods < 256 || periods >= 2 * 256 - 32)
+      fail($sformatf("leaf and plain scans released together: %0d periods of the one-in-four pattern", periods));
+    if (u_model.last_completion[qa] <= first + 4 * 255 || u_model.last_completion[qb] <= first + 4 * 255)
+      fail("a sync behind the shared scan completed before 256 scan reads");
+    foreach (leafs[i])  expect_entry(leafs[i], 0, 0, 1, 0, "leaf scan sharing the pointer");
+    foreach (plains[i]) expect_entry(plains[i], 0, 0, 0, 0, "plain scan sharing the pointer");
+    foreach (walk_fills[i]) expect_walk(walk_fills[i], 1, 2, "walk fill during the leaf scan");
+    leaf_verdict("scan shared by a leaf and a plain predicate", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------- LEAF on other opcodes
+  // Predicate, then a sync, both with bit 14. The covered entry must miss
+  // as soon as the sync has completed.
+  task automatic run_with_bit(int q, logic [127:0] value, key_t covered);
+    int tail = u_model.tail[q];
+    put_command(q, tail, with_leaf(value));
+    put_command(q, tail + 1, with_leaf(sync_command(32'h0B14_0000 + 32'(tail))));
+    doorbell(q, tail + 2);
+    wait_syncs(q);
+    expect_walk(covered, 0, 0, "walk entry right after the sync with bit 14");
+  endtask
+
+  task automatic stale_walk_fill(key_t key, lookup_t miss, string what);
+    fill(1, key, 3, miss.gen);
+    repeat (80) @(posedge clk);
+    expect_walk(key, 0, 0, what);
+  endtask
+
+  task automatic illegal_with_bit(int q, logic [7:0] op, key_t spared);
+    int      tail = u_model.tail[q];
+    int      done = u_model.completions[q];
+    int      gen = 0, gen_after = 0;
+    current_gen(gen);
+    put_command(q, tail, with_leaf(command(op, spared.vmid, spared.asid, spared.vpn, 0)));
+    put_command(q, tail + 1, with_leaf(sync_command(32'h0B15_0000 + 32'(tail))));
+    doorbell(q, tail + 2);
+    wait_error(q, 1);
+    repeat (40) @(posedge clk);
+    expect_head(q, tail + 1);
+    if (u_model.completions[q] != done) fail($sformatf("sync after opcode %h with bit 14 completed", op));
+    current_gen(gen_after);
+    if (gen_after != gen) fail($sformatf("opcode %h with bit 14 moved the generation", op));
+    expect_entry(spared, 1, 7, 1, 3, $sformatf("entry after opcode %h with bit 14", op));
+    reg_write(qreg(q, 6), 32'h3);
+    drain(q);
+  endtask
+
+  task automatic test_leaf_other_opcodes(int q);
+    key_t    by_asid   = make_key(16'h0261, 16'h0001, 36'h0_0801_2345);
+    key_t    asid_near = make_key(16'h0261, 16'h0002, 36'h0_0801_2345);
+    key_t    by_vmid   = make_key(16'h0262, 16'h0004, 36'h0_0802_3456);
+    key_t    spare     = make_key(16'h0264, 16'h0001, 36'h0_0804_5678);
+    key_t    fake_va   = make_key(16'h0265, 16'h0001, 36'h0_0805_6789);
+    key_t    late_asid = make_key(16'h0261, 16'h0001, 36'h0_0811_2A45);
+    key_t    late_vmid = make_key(16'h0262, 16'h0005, 36'h0_0812_3B56);
+    key_t    late_all  = make_key(16'h0266, 16'h0001, 36'h0_0813_4C67);
+    lookup_t miss_asid, miss_vmid, miss_all;
+    int      errors_before = total_errors();
+    int      gen = 0, gen_after = 0;
+
+    current_gen(gen);
+    fill_both(by_asid, 1, 1, gen);
+    fill_both(asid_near, 2, 2, gen);
+    fill_both(by_vmid, 3, 1, gen);
+    fill_both(spare, 4, 1, gen);
+    fill_both(fake_va, 7, 3, gen);
+    repeat (80) @(posedge clk);
+    lookup(late_asid, miss_asid);
+    lookup(late_vmid, miss_vmid);
+
+    errors_before = total_errors();
+    run_with_bit(q, command(OP_INV_ASID, by_asid.vmid, by_asid.asid), by_asid);
+    expect_entry(by_asid, 0, 0, 0, 0, "INV_ASID with bit 14");
+    expect_entry(asid_near, 1, 2, 1, 2, "INV_ASID with bit 14, other ASID");
+    stale_walk_fill(late_asid, miss_asid, "walk fill older than INV_ASID with bit 14");
+    leaf_verdict("bit 14 ignored on INV_ASID", errors_before);
+
+    errors_before = total_errors();
+    run_with_bit(q, command(OP_INV_VMID, by_vmid.vmid), by_vmid);
+    expect_entry(by_vmid, 0, 0, 0, 0, "INV_VMID with bit 14");
+    stale_walk_fill(late_vmid, miss_vmid, "walk fill older than INV_VMID with bit 14");
+    current_gen(gen_after);
+    if (gen_after != gen + 2) fail($sformatf("two predicates with bit 14 moved the generation by %0d", gen_after - gen));
+    leaf_verdict("bit 14 ignored on INV_VMID", errors_before);
+
+    errors_before = total_errors();
+    illegal_with_bit(q, 8'h06, fake_va);
+    illegal_with_bit(q, 8'h84, fake_va);
+    leaf_verdict("bit 14 ignored on illegal opcodes", errors_before);
+
+    errors_before = total_errors();
+    lookup(late_all, miss_all);
+    run_with_bit(q, command(OP_INV_ALL, 16'h0266, 16'h0001, late_all.vpn), spare);
+    expect_entry(spare, 0, 0, 0, 0, "INV_ALL with bit 14");
+    expect_entry(asid_near, 0, 0, 0, 0, "INV_ALL with bit 14");
+    expect_entry(fake_va, 0, 0, 0, 0, "INV_ALL with bit 14");
+    stale_walk_fill(late_all, miss_all, "walk fill older than INV_ALL with bit 14");
+    leaf_verdict("bit 14 ignored on INV_ALL and SYNC", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------- core reset
+  task automatic test_leaf_core_reset(int q);
+    key_t        key = make_key(16'h0271, 16'h0001, 36'h0_0901_2A3B);
+    key_t        page = make_key(16'h0272, 16'h0001, 36'h0_0902_3B4C);
+    key_t        stale = make_key(16'h0272, 16'h0002, 36'h0_0903_4C5D);
+    key_t        young = make_key(16'h0272, 16'h0003, 36'h0_0904_5D6E);
+    logic [31:0] data;
+    logic [127:0] preds [$];
+    int          errors_before = total_errors();
+    int          gen = 0, walk_hits = 0, walk_misses = 0, page_hits = 0;
+
+    line_start(q);
+    current_gen(gen);
+    fill_both(key, 3, 1, gen);
+    repeat (80) @(posedge clk);
+    queue_held(q, '{with_leaf(command(OP_INV_VA_VMID, key.vmid, 16'h0, 36'h0, 36))});
+    pool_load('{key});
+    release_reads_at(cycle + 2);
+    restore_reads();
+    repeat (200) @(posedge clk);
+    reg_read(STATUS, data);
+    if (data[15:8] == 0) fail("leaf core reset: no slot busy, the leaf scan is not in progress");
+    count_answers('{key}, gen + 1, gen + 1, cycle, walk_hits, walk_misses, page_hits);
+    if (walk_hits == 0 || walk_misses != 0 || page_hits != 0)
+      fail($sformatf("leaf core reset: %0d walk hits, %0d walk misses, %0d translation hits in the scan",
+                     walk_hits, walk_misses, page_hits));
+    u_xlt.offer_every_cycle = 0;
+    core_reset(4);
+    u_xlt.wait_quiet();
+    u_xlt.pool.delete();
+    wait_tag_ready();
+
+    // state after the reset
+    reg_read(STATUS, data);
+    if (data[15:8] != 0 || !data[1])
+      fail($sformatf("leaf core reset: STATUS reads %h after the reset", data));
+    current_gen(gen);
+    if (gen != 0) fail($sformatf("leaf core reset: generation %0d after the reset", gen));
+    expect_entry(key, 0, 0, 0, 0, "leaf core reset, entry after the reset");
+    reg_check(qreg(q, 5));
+    reg_check(qreg(q, 6));
+
+    // plain and leaf predicates and fills after it
+    enable_queue(q);
+    fill_both(page, 2, 0, gen);
+    repeat (80) @(posedge clk);
+    run_predicate(q, command(OP_INV_VA, page.vmid, page.asid, page.vpn, 0));
+    expect_entry(page, 0, 0, 0, 0, "plain INV_VA after the reset");
+    current_gen(gen);
+    fill_both(page, 2, 0, gen);
+    repeat (80) @(posedge clk);
+    run_predicate(q, with_leaf(command(OP_INV_VA, page.vmid, page.asid, page.vpn, 0)));
+    expect_entry(page, 0, 0, 1, 0, "leaf INV_VA after the reset");
+    preds = '{command(OP_INV_VA, stale.vmid, stale.asid, stale.vpn, 0)};
+    leaf_window_case(q, "plain match after the reset", stale, preds, 0, 0);
+    preds = '{with_leaf(command(OP_INV_VA, young.vmid, young.asid, young.vpn, 0))};
+    leaf_window_case(q, "leaf match after the reset", young, preds, 1, 0);
+    drain(q);
+    leaf_verdict("core reset in a leaf scan", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------- random mix
+  function automatic logic [127:0] random_mix_command(key_t keys [$]);
+    key_t         key = keys[u_axi.random_word() % keys.size()];
+    int           pick = u_axi.random_word() % 100;
+    int           spread = u_axi.random_word() % 100;
+    int           range = 0;
+    logic [7:0]   op;
+    logic [127:0] value;
+    if (spread >= 80)      range = 37 + u_axi.random_word() % 27;
+    else if (spread >= 70) range = 10 + u_axi.random_word() % 13;
+    else if (spread >= 50) range = 1 + u_axi.random_word() % 9;
+    op = pick < 45 ? OP_INV_VA : pick < 80 ? OP_INV_VA_VMID : pick < 90 ? OP_INV_ASID
+       : pick < 98 ? OP_INV_VMID : OP_INV_ALL;
+    value = command(op, key.vmid, key.asid, key.vpn, range);
+    value[LEAF_BIT] = u_axi.random_word() % 4 != 0;
+    return value;
+  endfunction
+
+  task automatic test_leaf_random();
+    localparam int ROUNDS = 32;
+    int      queues [4] = '{8, 9, 10, 11};
+    key_t    keys [$];
+    lookup_t result;
+    int      errors_before = total_errors();
+    int      spared = u_model.leaf_spared, checks = u_model.checks;
+    int      gen = 0, leafs = 0, commands = 0;
+
+    foreach (queues[i]) begin
+      setup_queue(queues[i], 5, 1, 48'h0000_7D00_0000 + 48'(queues[i] * 64));
+      enable_queue(queues[i]);
+    end
+
+    // four tags in each of six walk sets, pages spread within each region
+    for (int i = 0; i < 24; i++) begin
+      logic [35:0] region = 36'h0_0B00_0000 + (36'(5 * (i % 6)) << 9);
+      keys.push_back(make_key(16'h0281 + 16'((i / 6) % 2), 16'h0001 + 16'(i / 12),
+                              region + 36'(u_axi.random_word() % 512)));
+    end
+    current_gen(gen);
+    foreach (keys[i]) fill_both(keys[i], i % 8, i / 6, gen);
+    repeat (80) @(posedge clk);
+
+    u_xlt.pool = keys;
+    u_xlt.miss_keys = 1;
+    u_xlt.pool_percent = 85;
+    u_xlt.auto_fill = 1;
+    u_xlt.auto_fill_walk = 1;
+    u_xlt.walk_min = 8;
+    u_xlt.walk_max = 60;
+    u_xlt.offer_every_cycle = 1;
+    for (int round = 0; round < ROUNDS; round++) begin
+      int q = queues[round % 4];
+      int tail = u_model.tail[q];
+      int count = 1 + u_axi.random_word() % 2;
+      for (int i = 0; i < count; i++) begin
+        logic [127:0] value = random_mix_command(keys);
+        put_command(q, tail + i, value);
+        if (value[LEAF_BIT]) leafs++;
+      end
+      put_command(q, tail + count, sync_command(32'h4A11_0000 + 32'(round)));
+      doorbell(q, tail + count + 1);
+      commands += count;
+
+      // walk entries filled again, so that later predicates meet them
+      if (round % 4 == 3) begin
+        current_gen(gen);
+        for (int i = 0; i < 6; i++) begin
+          int k = u_axi.random_word() % keys.size();
+          fill(1, keys[k], k / 6, gen);
+        end
+      end
+      repeat (u_axi.random_word() % 60) @(posedge clk);
+    end
+    foreach (queues[i]) wait_syncs(queues[i]);
+    u_xlt.offer_every_cycle = 0;
+    u_xlt.auto_fill = 0;
+    u_xlt.auto_fill_walk = 0;
+    u_xlt.wait_quiet();
+    u_xlt.walk_min = 6;
+    u_xlt.walk_max = 30;
+    u_xlt.pool_percent = 70;
+    foreach (keys[i]) lookup(keys[i], result);
+    foreach (queues[i]) drain(queues[i]);
+
+    $display("leaf random mix: %0d predicates, %0d with bit 14, %0d model checks, %0d walk hits spared by leaf predicates",
+             commands, leafs, u_model.checks - checks, u_model.leaf_spared - spared);
+    if (u_model.leaf_spared - spared < 20)
+      fail($sformatf("leaf random mix: only %0d walk hits spared by leaf predicates were checked",
+                     u_model.leaf_spared - spared));
+    leaf_verdict("random mix of leaf and plain commands against the model", errors_before);
+  endtask
+
+  task automatic test_leaf();
+    logic [31:0] data;
+    int          errors_before = total_errors();
+    for (int q = 0; q < 4; q++) begin
+      setup_queue(q, 6, 1, 48'h0000_7E00_0000 + 48'(q * 64));
+      enable_queue(q);
+    end
+
+    reg_read(STATUS, data);
+    $display("leaf cap: STATUS reads %h", data);
+    if (!data[1]) fail("STATUS.LEAF_CAP reads 0");
+    leaf_verdict("LEAF_CAP", errors_before);
+
+    test_leaf_single_page(0);
+    test_leaf_scan(0);
+    test_leaf_lookup_hiding(0, 1, 2);
+    test_leaf_walk_fill_window(0);
+    test_leaf_scan_share(0, 1);
+    test_leaf_other_opcodes(3);
+    test_leaf_random();
+    test_leaf_core_reset(0);
+  endtask
+
   // ============================================================================
   // Run
   // ============================================================================
@@ -2566,6 +3233,7 @@ module iqe_tb
       "ring":       test_ring();
       "workload":   test_workload();
       "axi_stress": test_axi_stress();
+      "leaf":       test_leaf();
       default: fail("unknown test");
     endcase
 
