// ============================================================================
// iqe_match.sv
// Predicate slots and match array
// ============================================================================

module iqe_match
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- predicate entry
  input  logic [NUM_SLOTS-1:0]  slot_write,
  input  predicate_t            slot_write_pred,
  input  logic                  slot_write_leaf,
  output logic [NUM_SLOTS-1:0]  slot_busy,
  output logic [NUM_QUEUES-1:0] queue_active,
  output logic                  tag_clear_done,

  // ---------------------------------------------------------------- lookup
  input  logic                  xlt_req_valid,
  output logic                  xlt_req_ready,
  input  logic [15:0]           xlt_req_vmid,
  input  logic [15:0]           xlt_req_asid,
  input  logic [35:0]           xlt_req_vpn,
  output logic                  xlt_rsp_valid,
  output logic                  xlt_rsp_tc_hit,
  output logic [2:0]            xlt_rsp_tc_way,
  output logic                  xlt_rsp_wc_hit,
  output logic [1:0]            xlt_rsp_wc_way,
  output logic [GEN_BITS-1:0]   xlt_rsp_gen,

  // ---------------------------------------------------------------- fill
  input  logic                  xlt_fill_valid,
  output logic                  xlt_fill_ready,
  input  logic                  xlt_fill_target,
  input  logic [7:0]            xlt_fill_set,
  input  logic [2:0]            xlt_fill_way,
  input  logic [15:0]           xlt_fill_vmid,
  input  logic [15:0]           xlt_fill_asid,
  input  logic [35:0]           xlt_fill_vpn,
  input  logic [GEN_BITS-1:0]   xlt_fill_gen
);

  localparam int WB_DEPTH   = 4;
  localparam int WB_BITS    = $clog2(WB_DEPTH + 1);

  // ---------------------------------------------------------------- slot state
  predicate_t            slot_pred  [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]  slot_leaf;
  logic [NUM_QUEUES-1:0] queue_hold [NUM_SLOTS];
  logic [NUM_SLOTS-1:0]  slot_active;
  logic [NUM_SLOTS-1:0]  scan_want;
  logic [NUM_SLOTS-1:0]  single_want;
  logic [NUM_SLOTS-1:0]  tc_unread;
  logic [NUM_SLOTS-1:0]  wc_unread;

  // ---------------------------------------------------------------- scan control
  logic [7:0]            scan_pointer;
  logic                  scan_issue;
  logic                  scan_enter;
  logic                  single_valid;
  logic [NUM_SLOTS-1:0]  single_select;
  logic [7:0]            single_tc_set;
  logic [5:0]            single_wc_set;
  logic                  single_issue;
  logic [GEN_BITS-1:0]   generation;
  predicate_t            history [HISTORY_DEPTH];
  logic [HISTORY_DEPTH-1:0] history_leaf;

  // ---------------------------------------------------------------- reads and write-backs
  logic [NUM_SLOTS-1:0]  read_done;
  logic [NUM_SLOTS-1:0]  writeback_add;
  logic [NUM_SLOTS-1:0]  writeback_done;
  logic                  head_valid;
  logic [7:0]            head_tc_set;
  logic [7:0]            head_tc_ways;
  logic                  head_wc;
  logic [5:0]            head_wc_set;
  logic [WB_BITS-1:0]    writeback_count;
  logic                  head_tc_done;
  logic                  head_wc_done;
  logic                  push;
  logic [7:0]            push_tc_set;
  logic [7:0]            push_tc_ways;
  logic                  push_wc;
  logic [5:0]            push_wc_set;
  logic                  cancel;
  logic                  tc_pending;
  logic                  wc_pending;

  // ---------------------------------------------------------------- lookup and fill
  logic                  lookup_ready;
  logic                  lookup_valid;
  logic [7:0]            lookup_tc_set;
  logic [5:0]            lookup_wc_set;
  logic [15:0]           key_vmid;
  logic [15:0]           key_asid;
  logic [35:0]           key_vpn;
  logic                  fill_pending;
  logic                  fill_checked;
  logic                  fill_target;
  logic [7:0]            fill_set;
  logic [2:0]            fill_way;
  logic [63:0]           fill_word;
  logic                  fill_written;

  // ---------------------------------------------------------------- tag macros and compare
  logic [TC_WAYS-1:0]    tc_ce;
  logic                  tc_we;
  logic [7:0]            tc_addr;
  logic [63:0]           tc_wdata;
  logic [63:0]           tc_rdata [TC_WAYS];
  logic                  wc_ce;
  logic                  wc_we;
  logic [5:0]            wc_addr;
  logic [255:0]          wc_wdata;
  logic [255:0]          wc_rdata;
  logic [7:0]            compare_tc_set;
  logic [5:0]            compare_wc_set;
  logic [NUM_SLOTS-1:0]  tc_set_match;
  logic [NUM_SLOTS-1:0]  wc_set_match;
  logic [TC_WAYS-1:0]    tc_key_hit;
  logic [WC_WAYS-1:0]    wc_key_hit;
  logic [NUM_SLOTS-1:0]  tc_pred_hit [TC_WAYS];
  logic [NUM_SLOTS-1:0]  wc_pred_hit [WC_WAYS];

  // ============================================================================
  // Predicate slots
  // ============================================================================

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    iqe_slot u_slot (
      .clk             (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .write          (slot_write[s]),
      .write_pred     (slot_write_pred),
      .write_leaf     (slot_write_leaf),
      .scan_pointer   (scan_pointer),
      .scan_issue     (scan_issue),
      .single_issue   (single_issue && single_select[s]),
      .read_done      (read_done[s]),
      .writeback_add  (writeback_add[s]),
      .writeback_done (writeback_done[s]),
      .lookup_tc_set  (key_vpn[7:0]),
      .lookup_wc_set  (key_vpn[14:9]),
      .tc_unread      (tc_unread[s]),
      .wc_unread      (wc_unread[s]),
      .active         (slot_active[s]),
      .pred            (slot_pred[s]),
      .leaf           (slot_leaf[s]),
      .scan_want      (scan_want[s]),
      .single_want    (single_want[s]),
      .queue_hold     (queue_hold[s])
    );
  end

  assign slot_busy  = slot_active;
  assign scan_enter = (slot_write != '0) && !slot_write_pred.single;

  always_comb begin
    queue_active = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      queue_active = queue_active | queue_hold[s];
    end
  end

  // ============================================================================
  // Scan pointer, single-page reads, generation
  // ============================================================================

  iqe_scan_ctrl #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_scan_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_write      (slot_write),
    .slot_write_pred (slot_write_pred),
    .slot_write_leaf (slot_write_leaf),
    .scan_issue      (scan_issue),
    .scan_pointer    (scan_pointer),
    .single_want     (single_want),
    .slot_pred       (slot_pred),
    .single_issue    (single_issue),
    .single_valid    (single_valid),
    .single_select   (single_select),
    .single_tc_set   (single_tc_set),
    .single_wc_set   (single_wc_set),
    .generation      (generation),
    .history         (history),
    .history_leaf    (history_leaf)
  );

  // ============================================================================
  // Write-back queue
  // ============================================================================

  iqe_writeback_queue #(
    .NUM_SLOTS (NUM_SLOTS),
    .DEPTH     (WB_DEPTH)
  ) u_writeback_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_tc_set  (push_tc_set),
    .push_tc_ways (push_tc_ways),
    .push_wc      (push_wc),
    .push_wc_set  (push_wc_set),
    .push_slots   (writeback_add),
    .cancel       (cancel),
    .cancel_set   (fill_set),
    .cancel_way   (fill_way),
    .head_tc_done (head_tc_done),
    .head_wc_done (head_wc_done),
    .head_valid   (head_valid),
    .head_tc_set  (head_tc_set),
    .head_tc_ways (head_tc_ways),
    .head_wc      (head_wc),
    .head_wc_set  (head_wc_set),
    .count        (writeback_count),
    .done_slots   (writeback_done),
    .check_tc_set (key_vpn[7:0]),
    .check_wc_set (key_vpn[14:9]),
    .tc_pending   (tc_pending),
    .wc_pending   (wc_pending)
  );

  // ============================================================================
  // Tag-port arbiter
  // ============================================================================

  iqe_tag_arb #(
    .NUM_SLOTS (NUM_SLOTS),
    .WB_DEPTH  (WB_DEPTH)
  ) u_tag_arb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_tc_set   (lookup_tc_set),
    .lookup_wc_set   (lookup_wc_set),
    .lookup_ready    (lookup_ready),
    .clear_done      (tag_clear_done),
    .slot_active     (slot_active),
    .scan_want       (scan_want),
    .scan_enter      (scan_enter),
    .scan_pointer    (scan_pointer),
    .scan_issue      (scan_issue),
    .single_valid    (single_valid),
    .single_select   (single_select),
    .single_tc_set   (single_tc_set),
    .single_wc_set   (single_wc_set),
    .single_issue    (single_issue),
    .read_done       (read_done),
    .writeback_add   (writeback_add),
    .head_valid      (head_valid),
    .head_tc_set     (head_tc_set),
    .head_tc_ways    (head_tc_ways),
    .head_wc         (head_wc),
    .head_wc_set     (head_wc_set),
    .writeback_count (writeback_count),
    .head_tc_done    (head_tc_done),
    .head_wc_done    (head_wc_done),
    .push            (push),
    .push_tc_set     (push_tc_set),
    .push_tc_ways    (push_tc_ways),
    .push_wc         (push_wc),
    .push_wc_set     (push_wc_set),
    .cancel          (cancel),
    .fill_pending    (fill_pending),
    .fill_checked    (fill_checked),
    .fill_target     (fill_target),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_word       (fill_word),
    .fill_written    (fill_written),
    .compare_tc_set  (compare_tc_set),
    .compare_wc_set  (compare_wc_set),
    .tc_pred_hit     (tc_pred_hit),
    .wc_pred_hit     (wc_pred_hit),
    .tc_ce           (tc_ce),
    .tc_we           (tc_we),
    .tc_addr         (tc_addr),
    .tc_wdata        (tc_wdata),
    .wc_ce           (wc_ce),
    .wc_we           (wc_we),
    .wc_addr         (wc_addr),
    .wc_wdata        (wc_wdata),
    .wc_rdata        (wc_rdata)
  );

  // ============================================================================
  // Tag macros
  // ============================================================================

  for (genvar w = 0; w < TC_WAYS; w++) begin : g_tc_ram
    iqe_sram_tag u_ram (
      .clk    (clk),
      .ce    (tc_ce[w]),
      .we    (tc_we),
      .addr  (tc_addr),
      .wdata (tc_wdata),
      .rdata (tc_rdata[w])
    );
  end

  iqe_sram_walk u_wc_ram (
    .clk   (clk),
    .ce    (wc_ce),
    .we    (wc_we),
    .addr  (wc_addr),
    .wdata (wc_wdata),
    .rdata (wc_rdata)
  );

  // ============================================================================
  // Compare slices
  // ============================================================================

  // ---------------------------------------------------------------- set bits, once per slot
  // A leaf slot matches no walk cache way, which also keeps it out of the
  // walk cache write-backs, the locked write's clear and the lookup rules.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      tc_set_match[s] = !slot_pred[s].use_va
                     || (((compare_tc_set ^ slot_pred[s].vpn[7:0]) & ~slot_pred[s].vpn_mask[7:0]) == '0);
      wc_set_match[s] = !slot_leaf[s]
                     && (!slot_pred[s].use_va
                     || (((compare_wc_set ^ slot_pred[s].vpn[14:9]) & ~slot_pred[s].vpn_mask[14:9]) == '0));
    end
  end

  for (genvar w = 0; w < TC_WAYS; w++) begin : g_tc_way
    iqe_match_way #(
      .NUM_SLOTS (NUM_SLOTS),
      .WALK      (1'b0)
    ) u_way (
      .clk        (clk),
      .tag        (tc_rdata[w][63:3]),
      .key_vmid   (key_vmid),
      .key_asid   (key_asid),
      .key_number (key_vpn[35:8]),
      .pred       (slot_pred),
      .set_match  (tc_set_match),
      .key_hit    (tc_key_hit[w]),
      .pred_hit   (tc_pred_hit[w])
    );
  end

  for (genvar w = 0; w < WC_WAYS; w++) begin : g_wc_way
    iqe_match_way #(
      .NUM_SLOTS (NUM_SLOTS),
      .WALK      (1'b1)
    ) u_way (
      .clk        (clk),
      .tag        (wc_rdata[64*w+10 +: 54]),
      .key_vmid   (key_vmid),
      .key_asid   (key_asid),
      .key_number (key_vpn[35:15]),
      .pred       (slot_pred),
      .set_match  (wc_set_match),
      .key_hit    (wc_key_hit[w]),
      .pred_hit   (wc_pred_hit[w])
    );
  end

  // ============================================================================
  // Lookup port
  // ============================================================================

  iqe_lookup #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .xlt_req_valid   (xlt_req_valid),
    .xlt_req_ready   (xlt_req_ready),
    .xlt_req_vmid    (xlt_req_vmid),
    .xlt_req_asid    (xlt_req_asid),
    .xlt_req_vpn     (xlt_req_vpn),
    .xlt_rsp_valid   (xlt_rsp_valid),
    .xlt_rsp_tc_hit  (xlt_rsp_tc_hit),
    .xlt_rsp_tc_way  (xlt_rsp_tc_way),
    .xlt_rsp_wc_hit  (xlt_rsp_wc_hit),
    .xlt_rsp_wc_way  (xlt_rsp_wc_way),
    .xlt_rsp_gen     (xlt_rsp_gen),
    .xlt_fill_valid  (xlt_fill_valid),
    .xlt_fill_ready  (xlt_fill_ready),
    .xlt_fill_target (xlt_fill_target),
    .xlt_fill_set    (xlt_fill_set),
    .xlt_fill_way    (xlt_fill_way),
    .xlt_fill_vmid   (xlt_fill_vmid),
    .xlt_fill_asid   (xlt_fill_asid),
    .xlt_fill_vpn    (xlt_fill_vpn),
    .xlt_fill_gen    (xlt_fill_gen),
    .lookup_ready    (lookup_ready),
    .clear_done      (tag_clear_done),
    .lookup_valid    (lookup_valid),
    .lookup_tc_set   (lookup_tc_set),
    .lookup_wc_set   (lookup_wc_set),
    .fill_pending    (fill_pending),
    .fill_checked    (fill_checked),
    .fill_target     (fill_target),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_word       (fill_word),
    .fill_written    (fill_written),
    .key_vmid        (key_vmid),
    .key_asid        (key_asid),
    .key_vpn         (key_vpn),
    .generation      (generation),
    .slot_active     (slot_active),
    .tc_unread       (tc_unread),
    .wc_unread       (wc_unread),
    .tc_pending      (tc_pending),
    .wc_pending      (wc_pending),
    .tc_key_hit      (tc_key_hit),
    .wc_key_hit      (wc_key_hit),
    .tc_pred_hit     (tc_pred_hit),
    .wc_pred_hit     (wc_pred_hit),
    .slot_write      (slot_write),
    .history         (history),
    .history_leaf    (history_leaf)
  );

endmodule
