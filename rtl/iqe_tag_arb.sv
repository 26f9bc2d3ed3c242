// ============================================================================
// iqe_tag_arb.sv
// Tag-port arbiter and walk cache read-modify-write
// ============================================================================

module iqe_tag_arb
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4,
  parameter int WB_DEPTH  = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ---------------------------------------------------------------- lookup in its read cycle
  input  logic                   lookup_valid,
  input  logic [7:0]             lookup_tc_set,
  input  logic [5:0]             lookup_wc_set,
  output logic                   lookup_ready,
  output logic                   clear_done,

  // ---------------------------------------------------------------- slots
  input  logic [NUM_SLOTS-1:0]   slot_active,
  input  logic [NUM_SLOTS-1:0]   scan_want,
  input  logic                   scan_enter,
  input  logic [7:0]             scan_pointer,
  output logic                   scan_issue,
  input  logic                   single_valid,
  input  logic [NUM_SLOTS-1:0]   single_select,
  input  logic [7:0]             single_tc_set,
  input  logic [5:0]             single_wc_set,
  output logic                   single_issue,
  output logic [NUM_SLOTS-1:0]   read_done,
  output logic [NUM_SLOTS-1:0]   writeback_add,

  // ---------------------------------------------------------------- write-back queue
  input  logic                   head_valid,
  input  logic [7:0]             head_tc_set,
  input  logic [7:0]             head_tc_ways,
  input  logic                   head_wc,
  input  logic [5:0]             head_wc_set,
  input  logic [$clog2(WB_DEPTH+1)-1:0] writeback_count,
  output logic                   head_tc_done,
  output logic                   head_wc_done,
  output logic                   push,
  output logic [7:0]             push_tc_set,
  output logic [7:0]             push_tc_ways,
  output logic                   push_wc,
  output logic [5:0]             push_wc_set,
  output logic                   cancel,

  // ---------------------------------------------------------------- fill
  input  logic                   fill_pending,
  input  logic                   fill_checked,
  input  logic                   fill_target,
  input  logic [7:0]             fill_set,
  input  logic [2:0]             fill_way,
  input  logic [63:0]            fill_word,
  output logic                   fill_written,

  // ---------------------------------------------------------------- compare cycle
  output logic [7:0]             compare_tc_set,
  output logic [5:0]             compare_wc_set,
  input  logic [NUM_SLOTS-1:0]   tc_pred_hit [TC_WAYS],
  input  logic [NUM_SLOTS-1:0]   wc_pred_hit [WC_WAYS],

  // ---------------------------------------------------------------- tag macros
  output logic [TC_WAYS-1:0]     tc_ce,
  output logic                   tc_we,
  output logic [7:0]             tc_addr,
  output logic [63:0]            tc_wdata,
  output logic                   wc_ce,
  output logic                   wc_we,
  output logic [5:0]             wc_addr,
  output logic [255:0]           wc_wdata,
  input  logic [255:0]           wc_rdata
);

  localparam int STARVE_LIMIT  = 16;
  localparam int CLASS_BOUND   = 32;
  localparam int WAIT_BITS     = 6;
  localparam int WB_COUNT_BITS = $clog2(WB_DEPTH + 1);
  localparam int QUEUED_BITS   = WB_COUNT_BITS + 2;

  // ============================================================================
  // Clear after reset
  // ============================================================================

  logic [7:0] clear_index;
  logic       clear_last;

  assign clear_last = !clear_done && (clear_index == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= '0;
      clear_done  <= 1'b0;
    end else if (!clear_done) begin
      clear_index <= clear_index + 8'd1;
      clear_done  <= clear_last;
    end
  end

  // ============================================================================
  // Walk cache lock
  // ============================================================================

  typedef enum logic [1:0] {
    LOCK_IDLE,
    LOCK_CAPTURE,
    LOCK_MASK,
    LOCK_WRITE
  } lock_state_t;

  lock_state_t lock_state;
  logic        lock_fill;
  logic [5:0]  lock_set;
  logic        lock_idle;

  assign lock_idle = (lock_state == LOCK_IDLE);

  // ============================================================================
  // Requests
  // ============================================================================

  logic [QUEUED_BITS-1:0] queued;
  logic                   room;
  logic                   scan_any;
  logic                   fill_in_lock;
  logic                   c_pred;
  logic                   e_pred;

  // A predicate read can queue a write-back two cycles later, so reads in
  // flight count against the free entries.
  assign queued       = QUEUED_BITS'(writeback_count) + QUEUED_BITS'(c_pred) + QUEUED_BITS'(e_pred);
  assign room         = queued < QUEUED_BITS'(WB_DEPTH);
  assign scan_any     = |scan_want;
  assign fill_in_lock = !lock_idle && lock_fill;

  // Classes in priority order: lock write, write-back, fill, single-page read.
  // A class waits while it has work, even when the lock holds it back, so a
  // fill cannot be kept from the lock by a stream of write-backs.
  localparam int CLASSES      = 4;
  localparam int CLASS_LOCK   = 0;
  localparam int CLASS_HEAD   = 1;
  localparam int CLASS_FILL   = 2;
  localparam int CLASS_SINGLE = 3;

  logic [CLASSES-1:0]   work;
  logic [CLASSES-1:0]   request;
  logic [CLASSES-1:0]   starving;
  logic [CLASSES-1:0]   grant;
  logic [WAIT_BITS-1:0] wait_cycles [CLASSES];
  logic                 head_in_lock;
  logic                 head_needs_lock;
  logic                 fill_needs_lock;
  logic                 lock_to_fill;

  assign head_in_lock    = !lock_idle && !lock_fill;
  assign head_needs_lock = head_valid && (head_tc_ways == '0) && head_wc && !head_in_lock;
  assign fill_needs_lock = fill_pending && fill_checked && !fill_in_lock && fill_target;
  assign lock_to_fill    = fill_needs_lock && (!head_needs_lock || (wait_cycles[CLASS_FILL] > wait_cycles[CLASS_HEAD]));

  assign work[CLASS_LOCK]      = (lock_state == LOCK_WRITE);
  assign work[CLASS_HEAD]      = head_valid && ((head_tc_ways != '0) || (head_wc && !head_in_lock));
  assign work[CLASS_FILL]      = fill_pending && fill_checked && !fill_in_lock;
  assign work[CLASS_SINGLE]    = single_valid && room;

  assign request[CLASS_LOCK]   = work[CLASS_LOCK];
  assign request[CLASS_HEAD]   = work[CLASS_HEAD] && (!head_needs_lock || (lock_idle && !lock_to_fill));
  assign request[CLASS_FILL]   = work[CLASS_FILL] && (!fill_target || (lock_idle && lock_to_fill));
  assign request[CLASS_SINGLE] = work[CLASS_SINGLE];

  for (genvar k = 0; k < CLASSES; k++) begin : g_starving
    assign starving[k] = work[k] && (wait_cycles[k] >= WAIT_BITS'(STARVE_LIMIT));
  end

  // ============================================================================
  // Tag-port grant
  // ============================================================================

  logic [1:0] phase;
  logic       reserved;
  logic       op_clear;
  logic       op_lookup;
  logic       op_scan;

  assign reserved = clear_done && !lookup_valid && (phase == 2'd3) && scan_any;

  always_comb begin
    op_clear  = 1'b0;
    op_lookup = 1'b0;
    op_scan   = 1'b0;
    grant     = '0;

    if (!clear_done) begin
      op_clear = 1'b1;
    end else if (lookup_valid) begin
      op_lookup = 1'b1;
    end else if (reserved && room) begin
      op_scan = 1'b1;
    end else if (reserved && request[CLASS_HEAD]) begin
      grant[CLASS_HEAD] = 1'b1;
    end else if ((starving & request) != '0) begin
      for (int k = CLASSES - 1; k >= 0; k--) begin
        if (starving[k] && request[k]) begin
          grant = CLASSES'(1) << k;
        end
      end
    end else if (request != '0) begin
      for (int k = CLASSES - 1; k >= 0; k--) begin
        if (request[k]) begin
          grant = CLASSES'(1) << k;
        end
      end
    end else if (scan_any && room) begin
      op_scan = 1'b1;
    end
  end

  // ---------------------------------------------------------------- operations
  logic op_lock_write;
  logic op_head_tc;
  logic op_head_read;
  logic op_fill_tc;
  logic op_fill_read;
  logic op_single;

  assign op_lock_write = grant[CLASS_LOCK];
  assign op_head_tc    = grant[CLASS_HEAD] && (head_tc_ways != '0);
  assign op_head_read  = grant[CLASS_HEAD] && (head_tc_ways == '0);
  assign op_fill_tc    = grant[CLASS_FILL] && !fill_target;
  assign op_fill_read  = grant[CLASS_FILL] && fill_target;
  assign op_single     = grant[CLASS_SINGLE];

  assign scan_issue   = op_scan;
  assign single_issue = op_single;
  assign head_tc_done = op_head_tc;
  assign head_wc_done = op_lock_write && !lock_fill;
  assign fill_written = op_fill_tc || (op_lock_write && lock_fill);
  assign cancel       = op_fill_tc;

  // ---------------------------------------------------------------- wait counters
  for (genvar k = 0; k < CLASSES; k++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rst_n || !work[k] || grant[k]) begin
        wait_cycles[k] <= '0;
      end else if (wait_cycles[k] != '1) begin
        wait_cycles[k] <= wait_cycles[k] + WAIT_BITS'(1);
      end
    end
  end

  // ============================================================================
  // Lookup ready
  // ============================================================================

  // Ready is registered, so a reserved cycle is seen two cycles ahead: ready
  // is dropped in the cycle before it and no lookup can hold it. A starving
  // class drops ready once. Its wait count clears only after its grant, so
  // the class is left out in the cycle in which it is granted.
  logic reserve_drop;
  logic starve_drop;
  logic starve_drop_last;
  logic clear_done_next;

  assign reserve_drop    = (phase == 2'd1) && (scan_any || scan_enter);
  assign starve_drop     = ((starving & ~grant) != '0) && !reserve_drop && !starve_drop_last;
  assign clear_done_next = clear_done || clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= '0;
      starve_drop_last <= 1'b0;
      lookup_ready     <= 1'b0;
    end else begin
      phase            <= phase + 2'd1;
      starve_drop_last <= starve_drop;
      lookup_ready     <= clear_done_next && !reserve_drop && !starve_drop;
    end
  end

  // ============================================================================
  // Tag macro controls
  // ============================================================================

  logic [63:0] lock_way_data [WC_WAYS];

  always_comb begin
    tc_ce    = '0;
    tc_we    = 1'b0;
    tc_addr  = lookup_tc_set;
    tc_wdata = '0;
    wc_ce    = 1'b0;
    wc_we    = 1'b0;
    wc_addr  = lookup_wc_set;
    wc_wdata = '0;

    if (op_clear) begin
      tc_ce   = '1;
      tc_we   = 1'b1;
      tc_addr = clear_index;
      wc_ce   = 1'b1;
      wc_we   = 1'b1;
      wc_addr = clear_index[5:0];
    end else if (op_lookup) begin
      tc_ce = '1;
      wc_ce = 1'b1;
    end else if (op_scan) begin
      tc_ce   = '1;
      tc_addr = scan_pointer;
      wc_ce   = 1'b1;
      wc_addr = scan_pointer[5:0];
    end else if (op_single) begin
      tc_ce   = '1;
      tc_addr = single_tc_set;
      wc_ce   = 1'b1;
      wc_addr = single_wc_set;
    end else if (op_head_tc) begin
      tc_ce   = head_tc_ways;
      tc_we   = 1'b1;
      tc_addr = head_tc_set;
    end else if (op_fill_tc) begin
      tc_ce    = TC_WAYS'(1) << fill_way;
      tc_we    = 1'b1;
      tc_addr  = fill_set;
      tc_wdata = fill_word;
    end else if (op_head_read) begin
      wc_ce   = 1'b1;
      wc_addr = head_wc_set;
    end else if (op_fill_read) begin
      wc_ce   = 1'b1;
      wc_addr = fill_set[5:0];
    end else if (op_lock_write) begin
      wc_ce   = 1'b1;
      wc_we   = 1'b1;
      wc_addr = lock_set;
      for (int w = 0; w < WC_WAYS; w++) begin
        wc_wdata[64*w +: 64] = lock_way_data[w];
      end
    end
  end

  // ============================================================================
  // Compare and enqueue stages
  // ============================================================================

  logic                 c_lock_read;
  logic [NUM_SLOTS-1:0] c_mask;
  logic [7:0]           e_tc_set;
  logic [5:0]           e_wc_set;
  logic [NUM_SLOTS-1:0] e_mask;
  logic [NUM_SLOTS-1:0] e_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_pred      <= 1'b0;
      c_lock_read <= 1'b0;
      e_pred      <= 1'b0;
    end else begin
      c_pred      <= op_scan || op_single;
      c_lock_read <= op_head_read || op_fill_read;
      e_pred      <= c_pred;
    end
  end

  always_ff @(posedge clk) begin
    compare_tc_set <= tc_addr;
    compare_wc_set <= wc_addr;
    c_mask         <= op_scan ? scan_want : single_select;
    e_tc_set       <= compare_tc_set;
    e_wc_set       <= compare_wc_set;
    e_mask         <= c_mask;
    e_active       <= slot_active;
  end

  // ---------------------------------------------------------------- write-back from a predicate read
  // A fill written into a way in either of the two cycles after the read has
  // already replaced the entry, so its bit is dropped here as well.
  logic       fill_tc_last;
  logic [7:0] fill_set_last;
  logic [2:0] fill_way_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_tc_last <= 1'b0;
    end else begin
      fill_tc_last <= op_fill_tc;
    end
  end

  always_ff @(posedge clk) begin
    fill_set_last <= fill_set;
    fill_way_last <= fill_way;
  end

  // A slot that retired after the compare cycle is left out, so no
  // write-back is credited to a predicate that has already retired.
  logic [TC_WAYS-1:0]   tc_hit_ways;
  logic [NUM_SLOTS-1:0] slot_hits;
  logic [NUM_SLOTS-1:0] e_live;

  assign e_live = e_active & slot_active;

  always_comb begin
    tc_hit_ways = '0;
    push_wc     = 1'b0;
    slot_hits   = '0;
    for (int w = 0; w < TC_WAYS; w++) begin
      tc_hit_ways[w] = |(tc_pred_hit[w] & e_live);
      slot_hits      = slot_hits | (tc_pred_hit[w] & e_live);
      if (op_fill_tc && (fill_set == e_tc_set) && (fill_way == 3'(w))) begin
        tc_hit_ways[w] = 1'b0;
      end
      if (fill_tc_last && (fill_set_last == e_tc_set) && (fill_way_last == 3'(w))) begin
        tc_hit_ways[w] = 1'b0;
      end
    end
    for (int w = 0; w < WC_WAYS; w++) begin
      push_wc   = push_wc | (|(wc_pred_hit[w] & e_live));
      slot_hits = slot_hits | (wc_pred_hit[w] & e_live);
    end
  end

  assign push          = e_pred && ((tc_hit_ways != '0) || push_wc);
  assign push_tc_set   = e_tc_set;
  assign push_tc_ways  = tc_hit_ways;
  assign push_wc_set   = e_wc_set;
  assign read_done     = e_pred ? e_mask : '0;
  assign writeback_add = push ? slot_hits : '0;

  // ============================================================================
  // Walk cache read-modify-write
  // ============================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_state <= LOCK_IDLE;
    end else begin
      case (lock_state)
        LOCK_IDLE    : lock_state <= (op_head_read || op_fill_read) ? LOCK_CAPTURE : LOCK_IDLE;
        LOCK_CAPTURE : lock_state <= LOCK_MASK;
        LOCK_MASK    : lock_state <= LOCK_WRITE;
        LOCK_WRITE   : lock_state <= op_lock_write ? LOCK_IDLE : LOCK_WRITE;
        default      : lock_state <= LOCK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_head_read || op_fill_read) begin
      lock_fill <= op_fill_read;
      lock_set  <= wc_addr;
    end
  end

  // ---------------------------------------------------------------- held word
  logic                 hold_clk;
  logic [255:0]         hold_word;
  logic [NUM_SLOTS-1:0] clear_slots [WC_WAYS];
  logic [WC_WAYS-1:0]   clear_ways;

  iqe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (c_lock_read),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= wc_rdata;
  end

  // ---------------------------------------------------------------- clear mask
  // The write can wait many cycles after its read. A slot that retires in
  // the meantime is dropped from the mask, and a slot that is written again
  // has been free for a cycle first, so a new predicate never inherits it.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WC_WAYS; w++) begin
      if (lock_state == LOCK_MASK) begin
        clear_slots[w] <= wc_pred_hit[w] & e_live;
      end else begin
        clear_slots[w] <= clear_slots[w] & slot_active;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WC_WAYS; w++) begin
      clear_ways[w] = |(clear_slots[w] & slot_active);
    end
  end

  always_comb begin
    for (int w = 0; w < WC_WAYS; w++) begin
      if (lock_fill && (fill_way[1:0] == 2'(w))) begin
        lock_way_data[w] = fill_word;
      end else if (clear_ways[w]) begin
        lock_way_data[w] = '0;
      end else begin
        lock_way_data[w] = hold_word[64*w +: 64];
      end
    end
  end

  // ============================================================================
  // Checks
  // ============================================================================

  a_lookup_port : assert property (@(posedge clk) disable iff (!rst_n) lookup_valid |-> op_lookup)
    else $error("accepted lookup did not get the tag port");

  // Scan share: once a scan has been active for two cycles, no four cycles
  // in a row pass without a scan read, unless the write-back queue is full.
  logic [1:0] scan_history;
  logic [2:0] scan_gap;
  logic       scan_settled;

  assign scan_settled = scan_any && (scan_history == 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_history <= '0;
      scan_gap     <= '0;
    end else begin
      scan_history <= {scan_history[0], scan_any};
      scan_gap     <= (scan_settled && room && clear_done && !op_scan) ? scan_gap + 3'd1 : '0;
    end
  end

  a_scan_share : assert property (@(posedge clk) disable iff (!rst_n) scan_gap < 3'd4)
    else $error("scan not read for four cycles");

  // A class with work waits at most 16 cycles to starve, then behind at
  // most three other starving classes and the lock holder's write.
  for (genvar k = 0; k < CLASSES; k++) begin : g_wait_check
    a_wait_bound : assert property (@(posedge clk) disable iff (!rst_n)
                                    wait_cycles[k] <= WAIT_BITS'(CLASS_BOUND))
      else $error("tag operation class %0d waited more than %0d cycles", k, CLASS_BOUND);
  end

endmodule
