diff --git a/rtl/iqe_decode.sv b/rtl/iqe_decode.sv
index fba6c6e..63ce467 100644
--- a/rtl/iqe_decode.sv
+++ b/rtl/iqe_decode.sv
@@ -24,6 +24,7 @@ module iqe_decode
   output logic [NUM_QUEUES-1:0] head_valid,
   output head_entry_t           head_entry [NUM_QUEUES],
   output logic [NUM_QUEUES-1:0] head_illegal,
+  output logic [NUM_QUEUES-1:0] head_leaf,
 
   // ---------------------------------------------------------------- grant of cycle t
   input  logic                  grant_valid,
@@ -62,6 +63,7 @@ module iqe_decode
   logic        use_asid;
   logic        use_va;
   logic        single;
+  logic        leaf;
   logic [15:0] word_high;
   logic [15:0] word_low;
   logic [35:0] vpn_mask;
@@ -78,6 +80,7 @@ module iqe_decode
   assign use_asid = is_asid || is_va;
   assign use_va   = is_va || is_va_vmid;
   assign single   = use_va && (range == 6'd0);
+  assign leaf     = use_va && read_data[14];
 
   // A predicate without a page range gets a full mask, so that it also
   // matches every page where use_va is not looked at.
@@ -134,6 +137,7 @@ module iqe_decode
     logic        entry_clk;
     logic        sync_q;
     logic        illegal_q;
+    logic        leaf_q;
     logic [3:0]  use_q;
     logic [15:0] high_q;
     logic [15:0] low_q;
@@ -150,6 +154,7 @@ module iqe_decode
     always_ff @(posedge entry_clk) begin
       sync_q    <= is_sync;
       illegal_q <= is_illegal;
+      leaf_q    <= leaf;
       use_q     <= {use_vmid, use_asid, use_va, single};
       high_q    <= word_high;
       low_q     <= word_low;
@@ -174,6 +179,7 @@ module iqe_decode
     };
 
     assign head_illegal[q] = illegal_q;
+    assign head_leaf[q]    = leaf_q;
   end
 
   // ---------------------------------------------------------------- checks
diff --git a/rtl/iqe_lookup.sv b/rtl/iqe_lookup.sv
index be4b65c..d795758 100644
--- a/rtl/iqe_lookup.sv
+++ b/rtl/iqe_lookup.sv
@@ -69,7 +69,8 @@ module iqe_lookup
 
   // ---------------------------------------------------------------- predicate entry
   input  logic [NUM_SLOTS-1:0]  slot_write,
-  input  predicate_t            history [HISTORY_DEPTH]
+  input  predicate_t            history [HISTORY_DEPTH],
+  input  logic [HISTORY_DEPTH-1:0] history_leaf
 );
 
   // A fill is invalidated once more than this many predicates have entered
@@ -277,6 +278,7 @@ module iqe_lookup
   assign region_mask = fill_target ? 36'h0_0000_01ff : '0;
 
   // ---------------------------------------------------------------- history in the cycle after the handshake
+  // A leaf entry matches no walk cache fill, but still counts in its age.
   logic [HISTORY_DEPTH-1:0] history_match;
 
   for (genvar k = 0; k < HISTORY_DEPTH; k++) begin : g_history
@@ -294,7 +296,7 @@ module iqe_lookup
       .entry_vmid    (fill_vmid),
       .entry_asid    (fill_asid),
       .entry_number  (fill_vpn),
-      .low_match     (1'b1),
+      .low_match     (!(fill_target && history_leaf[k])),
       .match         (history_match[k])
     );
   end
diff --git a/rtl/iqe_match.sv b/rtl/iqe_match.sv
index b66d1b5..0ed25ef 100644
--- a/rtl/iqe_match.sv
+++ b/rtl/iqe_match.sv
@@ -15,6 +15,7 @@ module iqe_match
   // ---------------------------------------------------------------- predicate entry
   input  logic [NUM_SLOTS-1:0]  slot_write,
   input  predicate_t            slot_write_pred,
+  input  logic                  slot_write_leaf,
   output logic [NUM_SLOTS-1:0]  slot_busy,
   output logic [NUM_QUEUES-1:0] queue_active,
   output logic                  tag_clear_done,
@@ -49,6 +50,7 @@ module iqe_match
 
   // ---------------------------------------------------------------- slot state
   predicate_t            slot_pred  [NUM_SLOTS];
+  logic [NUM_SLOTS-1:0]  slot_leaf;
   logic [NUM_QUEUES-1:0] queue_hold [NUM_SLOTS];
   logic [NUM_SLOTS-1:0]  slot_active;
   logic [NUM_SLOTS-1:0]  scan_want;
@@ -67,6 +69,7 @@ module iqe_match
   logic                  single_issue;
   logic [GEN_BITS-1:0]   generation;
   predicate_t            history [HISTORY_DEPTH];
+  logic [HISTORY_DEPTH-1:0] history_leaf;
 
   // ---------------------------------------------------------------- reads and write-backs
   logic [NUM_SLOTS-1:0]  read_done;
@@ -136,6 +139,7 @@ module iqe_match
       .scan_en        (scan_en),
       .write          (slot_write[s]),
       .write_pred     (slot_write_pred),
+      .write_leaf     (slot_write_leaf),
       .scan_pointer   (scan_pointer),
       .scan_issue     (scan_issue),
       .single_issue   (single_issue && single_select[s]),
@@ -148,6 +152,7 @@ module iqe_match
       .wc_unread      (wc_unread[s]),
       .active         (slot_active[s]),
       .pred            (slot_pred[s]),
+      .leaf           (slot_leaf[s]),
       .scan_want      (scan_want[s]),
       .single_want    (single_want[s]),
       .queue_hold     (queue_hold[s])
@@ -176,6 +181,7 @@ module iqe_match
     .scan_en         (scan_en),
     .slot_write      (slot_write),
     .slot_write_pred (slot_write_pred),
+    .slot_write_leaf (slot_write_leaf),
     .scan_issue      (scan_issue),
     .scan_pointer    (scan_pointer),
     .single_want     (single_want),
@@ -186,7 +192,8 @@ module iqe_match
     .single_tc_set   (single_tc_set),
     .single_wc_set   (single_wc_set),
     .generation      (generation),
-    .history         (history)
+    .history         (history),
+    .history_leaf    (history_leaf)
   );
 
   // ============================================================================
@@ -316,12 +323,15 @@ module iqe_match
   // ============================================================================
 
   // ---------------------------------------------------------------- set bits, once per slot
+  // A leaf slot matches no walk cache way, which also keeps it out of the
+  // walk cache write-backs, the locked write's clear and the lookup rules.
   always_comb begin
     for (int s = 0; s < NUM_SLOTS; s++) begin
       tc_set_match[s] = !slot_pred[s].use_va
                      || (((compare_tc_set ^ slot_pred[s].vpn[7:0]) & ~slot_pred[s].vpn_mask[7:0]) == '0);
-      wc_set_match[s] = !slot_pred[s].use_va
-                     || (((compare_wc_set ^ slot_pred[s].vpn[14:9]) & ~slot_pred[s].vpn_mask[14:9]) == '0);
+      wc_set_match[s] = !slot_leaf[s]
+                     && (!slot_pred[s].use_va
+                     || (((compare_wc_set ^ slot_pred[s].vpn[14:9]) & ~slot_pred[s].vpn_mask[14:9]) == '0));
     end
   end
 
@@ -415,7 +425,8 @@ module iqe_match
     .tc_pred_hit     (tc_pred_hit),
     .wc_pred_hit     (wc_pred_hit),
     .slot_write      (slot_write),
-    .history         (history)
+    .history         (history),
+    .history_leaf    (history_leaf)
   );
 
 endmodule
diff --git a/rtl/iqe_order_xbar.sv b/rtl/iqe_order_xbar.sv
index a95e872..3011cd2 100644
--- a/rtl/iqe_order_xbar.sv
+++ b/rtl/iqe_order_xbar.sv
@@ -17,11 +17,13 @@ module iqe_order_xbar
   input  logic                  stage_sync,
   input  logic                  stage_illegal,
   input  head_entry_t           head_entry [NUM_QUEUES],
+  input  logic [NUM_QUEUES-1:0] head_leaf,
 
   // ---------------------------------------------------------------- slots
   input  logic [NUM_SLOTS-1:0]  slot_busy,
   output logic [NUM_SLOTS-1:0]  slot_write,
   output predicate_t            slot_write_pred,
+  output logic                  slot_write_leaf,
   output logic [NUM_QUEUES-1:0] slot_held,
 
   // ---------------------------------------------------------------- sync to the completion unit
@@ -56,6 +58,8 @@ module iqe_order_xbar
     slot_write_pred.queue = stage_queue;
   end
 
+  assign slot_write_leaf = head_leaf[stage_queue];
+
   assign sync_valid = stage_valid && stage_sync;
   assign sync_queue = stage_queue;
   assign sync_data  = entry.sync_data;
diff --git a/rtl/iqe_regs.sv b/rtl/iqe_regs.sv
index 38790f2..d61f518 100644
--- a/rtl/iqe_regs.sv
+++ b/rtl/iqe_regs.sv
@@ -211,6 +211,7 @@ module iqe_regs
   always_comb begin
     status_word                 = '0;
     status_word[0]              = tag_clear_done;
+    status_word[1]              = 1'b1;
     status_word[8 +: NUM_SLOTS] = slot_busy;
     status_word[31:24]          = 8'(NUM_SLOTS);
   end
diff --git a/rtl/iqe_scan_ctrl.sv b/rtl/iqe_scan_ctrl.sv
index 8bfc483..f364f11 100644
--- a/rtl/iqe_scan_ctrl.sv
+++ b/rtl/iqe_scan_ctrl.sv
@@ -15,6 +15,7 @@ module iqe_scan_ctrl
   // ---------------------------------------------------------------- predicate entry
   input  logic [NUM_SLOTS-1:0] slot_write,
   input  predicate_t           slot_write_pred,
+  input  logic                 slot_write_leaf,
 
   // ---------------------------------------------------------------- scan pointer
   input  logic                 scan_issue,
@@ -31,7 +32,8 @@ module iqe_scan_ctrl
 
   // ---------------------------------------------------------------- generation and history
   output logic [GEN_BITS-1:0]  generation,
-  output predicate_t           history [HISTORY_DEPTH]
+  output predicate_t           history [HISTORY_DEPTH],
+  output logic [HISTORY_DEPTH-1:0] history_leaf
 );
 
   localparam int SLOT_BITS = (NUM_SLOTS > 1) ? $clog2(NUM_SLOTS) : 1;
@@ -111,7 +113,8 @@ module iqe_scan_ctrl
   );
 
   always_ff @(posedge history_clk) begin
-    history[0] <= slot_write_pred;
+    history[0]   <= slot_write_pred;
+    history_leaf <= {history_leaf[HISTORY_DEPTH-2:0], slot_write_leaf};
     for (int k = 1; k < HISTORY_DEPTH; k++) begin
       history[k] <= history[k-1];
     end
diff --git a/rtl/iqe_slot.sv b/rtl/iqe_slot.sv
index 34543f0..8106ff1 100644
--- a/rtl/iqe_slot.sv
+++ b/rtl/iqe_slot.sv
@@ -13,6 +13,7 @@ module iqe_slot
   // ---------------------------------------------------------------- entry from the crossbar
   input  logic                  write,
   input  predicate_t            write_pred,
+  input  logic                  write_leaf,
 
   // ---------------------------------------------------------------- reads
   input  logic [7:0]            scan_pointer,
@@ -31,6 +32,7 @@ module iqe_slot
   // ---------------------------------------------------------------- state
   output logic                  active,
   output predicate_t            pred,
+  output logic                  leaf,
   output logic                  scan_want,
   output logic                  single_want,
   output logic [NUM_QUEUES-1:0] queue_hold
@@ -52,6 +54,7 @@ module iqe_slot
 
   always_ff @(posedge pred_clk) begin
     pred <= write_pred;
+    leaf <= write_leaf;
   end
 
   // ---------------------------------------------------------------- occupancy
diff --git a/rtl/iqe_top.sv b/rtl/iqe_top.sv
index f3c8857..be7fe60 100644
--- a/rtl/iqe_top.sv
+++ b/rtl/iqe_top.sv
@@ -161,6 +161,7 @@ module iqe_top
   head_entry_t            head_entry [NUM_QUEUES];
   logic [NUM_QUEUES-1:0]  head_free;
   logic [NUM_QUEUES-1:0]  head_illegal;
+  logic [NUM_QUEUES-1:0]  head_leaf;
 
   // ---------------------------------------------------------------- grant and steering
   logic                   grant_valid;
@@ -172,6 +173,7 @@ module iqe_top
   logic [NUM_SLOTS-1:0]   slot_busy;
   logic [NUM_SLOTS-1:0]   slot_write;
   predicate_t             slot_write_pred;
+  logic                   slot_write_leaf;
   logic [NUM_QUEUES-1:0]  queue_active;
 
   // ---------------------------------------------------------------- sync and completion
@@ -359,6 +361,7 @@ module iqe_top
     .head_valid         (head_valid),
     .head_entry         (head_entry),
     .head_illegal       (head_illegal),
+    .head_leaf          (head_leaf),
     .grant_valid        (grant_valid),
     .grant_queue        (grant_queue)
   );
@@ -397,9 +400,11 @@ module iqe_top
     .stage_sync         (grant_stage_sync),
     .stage_illegal      (grant_stage_illegal),
     .head_entry         (head_entry),
+    .head_leaf          (head_leaf),
     .slot_busy          (slot_busy),
     .slot_write         (slot_write),
     .slot_write_pred    (slot_write_pred),
+    .slot_write_leaf    (slot_write_leaf),
     .slot_held          (sync_slot_held),
     .sync_valid         (sync_valid),
     .sync_queue         (sync_queue),
@@ -422,6 +427,7 @@ module iqe_top
     .scan_en            (scan_en),
     .slot_write         (slot_write),
     .slot_write_pred    (slot_write_pred),
+    .slot_write_leaf    (slot_write_leaf),
     .slot_busy          (slot_busy),
     .queue_active       (queue_active),
     .tag_clear_done     (tag_clear_done),
