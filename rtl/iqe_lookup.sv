// ============================================================================
// iqe_lookup.sv
// Lookup, fill and response registers
// ============================================================================

module iqe_lookup
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- lookup port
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

  // ---------------------------------------------------------------- fill port
  input  logic                  xlt_fill_valid,
  output logic                  xlt_fill_ready,
  input  logic                  xlt_fill_target,
  input  logic [7:0]            xlt_fill_set,
  input  logic [2:0]            xlt_fill_way,
  input  logic [15:0]           xlt_fill_vmid,
  input  logic [15:0]           xlt_fill_asid,
  input  logic [35:0]           xlt_fill_vpn,
  input  logic [GEN_BITS-1:0]   xlt_fill_gen,

  // ---------------------------------------------------------------- tag port
  input  logic                  lookup_ready,
  input  logic                  clear_done,
  output logic                  lookup_valid,
  output logic [7:0]            lookup_tc_set,
  output logic [5:0]            lookup_wc_set,
  output logic                  fill_pending,
  output logic                  fill_checked,
  output logic                  fill_target,
  output logic [7:0]            fill_set,
  output logic [2:0]            fill_way,
  output logic [63:0]           fill_word,
  input  logic                  fill_written,

  // ---------------------------------------------------------------- compare cycle
  output logic [15:0]           key_vmid,
  output logic [15:0]           key_asid,
  output logic [35:0]           key_vpn,
  input  logic [GEN_BITS-1:0]   generation,
  input  logic [NUM_SLOTS-1:0]  slot_active,
  input  logic [NUM_SLOTS-1:0]  tc_unread,
  input  logic [NUM_SLOTS-1:0]  wc_unread,
  input  logic                  tc_pending,
  input  logic                  wc_pending,

  // ---------------------------------------------------------------- match bits
  input  logic [TC_WAYS-1:0]    tc_key_hit,
  input  logic [WC_WAYS-1:0]    wc_key_hit,
  input  logic [NUM_SLOTS-1:0]  tc_pred_hit [TC_WAYS],
  input  logic [NUM_SLOTS-1:0]  wc_pred_hit [WC_WAYS],

  // ---------------------------------------------------------------- predicate entry
  input  logic [NUM_SLOTS-1:0]  slot_write,
  input  predicate_t            history [HISTORY_DEPTH],
  input  logic [HISTORY_DEPTH-1:0] history_leaf
);

  // A fill is invalidated once more than this many predicates have entered
  // since its lookup, because the history holds only that many.
  localparam int AGE_LIMIT = HISTORY_DEPTH;

  // ============================================================================
  // Request register (read cycle)
  // ============================================================================

  logic        request_taken;
  logic [15:0] request_vmid;
  logic [15:0] request_asid;
  logic [35:0] request_vpn;

  assign xlt_req_ready = lookup_ready;
  assign request_taken = xlt_req_valid && xlt_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    request_vmid <= xlt_req_vmid;
    request_asid <= xlt_req_asid;
    request_vpn  <= xlt_req_vpn;
  end

  assign lookup_tc_set = request_vpn[7:0];
  assign lookup_wc_set = request_vpn[14:9];

  // ---------------------------------------------------------------- ways of a fill not yet written
  logic [TC_WAYS-1:0] request_tc_block;
  logic [WC_WAYS-1:0] request_wc_block;

  always_comb begin
    request_tc_block = '0;
    request_wc_block = '0;
    if (fill_pending && !fill_target && (fill_set == lookup_tc_set)) begin
      request_tc_block[fill_way] = 1'b1;
    end
    if (fill_pending && fill_target && (fill_set[5:0] == lookup_wc_set)) begin
      request_wc_block[fill_way[1:0]] = 1'b1;
    end
  end

  // ============================================================================
  // Compare cycle
  // ============================================================================

  logic               compare_valid;
  logic [TC_WAYS-1:0] compare_tc_block;
  logic [WC_WAYS-1:0] compare_wc_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_vmid         <= request_vmid;
    key_asid         <= request_asid;
    key_vpn          <= request_vpn;
    compare_tc_block <= request_tc_block;
    compare_wc_block <= request_wc_block;
  end

  // ============================================================================
  // Hit resolution
  // ============================================================================

  logic                 resolve_valid;
  logic [GEN_BITS-1:0]  resolve_gen;
  logic [NUM_SLOTS-1:0] resolve_tc_suppress;
  logic [NUM_SLOTS-1:0] resolve_wc_suppress;
  logic [TC_WAYS-1:0]   resolve_tc_block;
  logic [WC_WAYS-1:0]   resolve_wc_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolve_gen         <= generation;
    resolve_tc_suppress <= tc_unread | (tc_pending ? slot_active : '0);
    resolve_wc_suppress <= wc_unread | (wc_pending ? slot_active : '0);
    resolve_tc_block    <= compare_tc_block;
    resolve_wc_block    <= compare_wc_block;
  end

  logic [TC_WAYS-1:0] tc_hit;
  logic [WC_WAYS-1:0] wc_hit;

  always_comb begin
    for (int w = 0; w < TC_WAYS; w++) begin
      tc_hit[w] = tc_key_hit[w] && !resolve_tc_block[w] && ((tc_pred_hit[w] & resolve_tc_suppress) == '0);
    end
    for (int w = 0; w < WC_WAYS; w++) begin
      wc_hit[w] = wc_key_hit[w] && !resolve_wc_block[w] && ((wc_pred_hit[w] & resolve_wc_suppress) == '0);
    end
  end

  // ---------------------------------------------------------------- lowest way
  logic [2:0] tc_way;
  logic [1:0] wc_way;

  always_comb begin
    tc_way = '0;
    for (int w = TC_WAYS - 1; w >= 0; w--) begin
      if (tc_hit[w]) begin
        tc_way = 3'(w);
      end
    end
    wc_way = '0;
    for (int w = WC_WAYS - 1; w >= 0; w--) begin
      if (wc_hit[w]) begin
        wc_way = 2'(w);
      end
    end
  end

  // ---------------------------------------------------------------- response
  logic response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    xlt_rsp_tc_hit <= resolve_valid && (tc_hit != '0);
    xlt_rsp_tc_way <= resolve_valid ? tc_way : '0;
    xlt_rsp_wc_hit <= resolve_valid && (wc_hit != '0);
    xlt_rsp_wc_way <= resolve_valid ? wc_way : '0;
    xlt_rsp_gen    <= resolve_gen;
  end

  assign xlt_rsp_valid = response_valid;

  // ============================================================================
  // Fill register
  // ============================================================================

  logic                fill_ready_reg;
  logic                fill_taken;
  logic                fill_clk;
  logic [15:0]         fill_vmid;
  logic [15:0]         fill_asid;
  logic [35:0]         fill_vpn;
  logic [GEN_BITS-1:0] fill_gen;
  logic                fill_pending_next;

  assign xlt_fill_ready    = fill_ready_reg;
  assign fill_taken        = xlt_fill_valid && xlt_fill_ready;
  assign fill_pending_next = fill_taken || (fill_pending && !fill_written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending   <= 1'b0;
      fill_ready_reg <= 1'b0;
    end else begin
      fill_pending   <= fill_pending_next;
      fill_ready_reg <= clear_done && !fill_pending_next;
    end
  end

  iqe_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_taken),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_target <= xlt_fill_target;
    fill_set    <= xlt_fill_set;
    fill_way    <= xlt_fill_way;
    fill_vmid   <= xlt_fill_vmid;
    fill_asid   <= xlt_fill_asid;
    fill_vpn    <= xlt_fill_vpn;
    fill_gen    <= xlt_fill_gen;
  end

  // ============================================================================
  // Fill generation check
  // ============================================================================

  // A walk cache entry covers VA[47:21], so the page bits below are ignored.
  logic [35:0] region_mask;

  assign region_mask = fill_target ? 36'h0_0000_01ff : '0;

  // ---------------------------------------------------------------- history in the cycle after the handshake
  // A leaf entry matches no walk cache fill, but still counts in its age.
  logic [HISTORY_DEPTH-1:0] history_match;

  for (genvar k = 0; k < HISTORY_DEPTH; k++) begin : g_history
    iqe_pred_match #(
      .FIRST_BIT (0)
    ) u_history_match (
      .use_vmid      (history[k].use_vmid),
      .use_asid      (history[k].use_asid),
      .use_va        (history[k].use_va),
      .pred_vmid     (history[k].vmid),
      .pred_asid     (history[k].asid),
      .pred_vpn      (history[k].vpn),
      .pred_vpn_mask (history[k].vpn_mask | region_mask),
      .entry_valid   (1'b1),
      .entry_vmid    (fill_vmid),
      .entry_asid    (fill_asid),
      .entry_number  (fill_vpn),
      .low_match     (!(fill_target && history_leaf[k])),
      .match         (history_match[k])
    );
  end

  // ---------------------------------------------------------------- age and kill
  // A predicate that enters while the fill waits is history entry 0 in the
  // next cycle, so it is checked there. In the write cycle that check is
  // still combinational, because G counts the entry written the cycle before.
  logic                entered_last;
  logic [GEN_BITS-1:0] first_age;
  logic [3:0]          age_start;
  logic                killed_start;
  logic [3:0]          age;
  logic                killed;
  logic [3:0]          age_now;
  logic                killed_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered_last <= 1'b0;
    end else begin
      entered_last <= slot_write != '0;
    end
  end

  assign first_age = generation - fill_gen;

  always_comb begin
    age_start    = (first_age > GEN_BITS'(AGE_LIMIT)) ? 4'(AGE_LIMIT + 1) : first_age[3:0];
    killed_start = 1'b0;
    for (int k = 0; k < HISTORY_DEPTH; k++) begin
      if ((4'(k) < age_start) && history_match[k]) begin
        killed_start = 1'b1;
      end
    end
  end

  assign age_now    = (age > 4'(AGE_LIMIT)) ? age : age + 4'(entered_last);
  assign killed_now = killed || (entered_last && history_match[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || !fill_pending) begin
      fill_checked <= 1'b0;
    end else begin
      fill_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pending && !fill_checked) begin
      age    <= age_start;
      killed <= killed_start;
    end else if (fill_pending) begin
      age    <= age_now;
      killed <= killed_now;
    end
  end

  // ---------------------------------------------------------------- entry to write
  logic fill_keep;

  assign fill_keep = fill_checked && !killed_now && (age_now <= 4'(AGE_LIMIT));

  always_comb begin
    if (fill_target) begin
      fill_word = {fill_keep, fill_vmid, fill_asid, fill_vpn[35:15], 10'b0};
    end else begin
      fill_word = {fill_keep, fill_vmid, fill_asid, fill_vpn[35:8], 3'b0};
    end
  end

  // ============================================================================
  // Checks
  // ============================================================================

  a_quiet : assert property (@(posedge clk) !rst_n
                             |=> !xlt_req_ready && !xlt_fill_ready && !xlt_rsp_valid)
    else $error("lookup port active in reset");

  a_quiet_clear : assert property (@(posedge clk) rst_n && !clear_done
                                   |-> !xlt_req_ready && !xlt_fill_ready && !xlt_rsp_valid)
    else $error("lookup port active during the tag clear");

  // A walk cache fill waits for its read and for its write, each at most
  // 32 cycles, with the check cycle and the two lock cycles in between.
  localparam int FILL_BOUND = 72;

  logic [7:0] fill_wait;

  always_ff @(posedge clk) begin
    if (!rst_n || !fill_pending) begin
      fill_wait <= '0;
    end else if (fill_wait != '1) begin
      fill_wait <= fill_wait + 8'd1;
    end
  end

  a_fill_bound : assert property (@(posedge clk) disable iff (!rst_n) fill_wait <= 8'(FILL_BOUND))
    else $error("fill not written within %0d cycles", FILL_BOUND);

endmodule
