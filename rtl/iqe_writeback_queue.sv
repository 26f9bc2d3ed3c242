// ============================================================================
// iqe_writeback_queue.sv
// Write-back queue of sets with predicate hits
// ============================================================================

module iqe_writeback_queue #(
  parameter int NUM_SLOTS = 4,
  parameter int DEPTH     = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // ---------------------------------------------------------------- new write-back
  input  logic                   push,
  input  logic [7:0]             push_tc_set,
  input  logic [7:0]             push_tc_ways,
  input  logic                   push_wc,
  input  logic [5:0]             push_wc_set,
  input  logic [NUM_SLOTS-1:0]   push_slots,

  // ---------------------------------------------------------------- translation cache fill written
  input  logic                   cancel,
  input  logic [7:0]             cancel_set,
  input  logic [2:0]             cancel_way,

  // ---------------------------------------------------------------- oldest entry
  input  logic                   head_tc_done,
  input  logic                   head_wc_done,
  output logic                   head_valid,
  output logic [7:0]             head_tc_set,
  output logic [7:0]             head_tc_ways,
  output logic                   head_wc,
  output logic [5:0]             head_wc_set,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [NUM_SLOTS-1:0]   done_slots,

  // ---------------------------------------------------------------- lookup compare cycle
  input  logic [7:0]             check_tc_set,
  input  logic [5:0]             check_wc_set,
  output logic                   tc_pending,
  output logic                   wc_pending
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------- entries, oldest at 0
  logic [DEPTH-1:0]     valid;
  logic [7:0]           tc_set  [DEPTH];
  logic [7:0]           tc_ways [DEPTH];
  logic [DEPTH-1:0]     wc;
  logic [5:0]           wc_set  [DEPTH];
  logic [NUM_SLOTS-1:0] slots   [DEPTH];

  assign head_valid   = valid[0];
  assign head_tc_set  = tc_set[0];
  assign head_tc_ways = tc_ways[0];
  assign head_wc      = wc[0];
  assign head_wc_set  = wc_set[0];

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_BITS'(valid[i]);
    end
  end

  // ---------------------------------------------------------------- retirement of the head
  // An entry whose ways were all cancelled by fills leaves without a tag cycle.
  logic head_empty;
  logic pop;

  assign head_empty = valid[0] && (tc_ways[0] == '0) && !wc[0];
  assign pop        = head_empty || (head_tc_done && !wc[0]) || head_wc_done;
  assign done_slots = pop ? slots[0] : '0;

  // ---------------------------------------------------------------- next state
  logic [DEPTH-1:0]     valid_next;
  logic [7:0]           tc_set_next  [DEPTH];
  logic [7:0]           tc_ways_next [DEPTH];
  logic [DEPTH-1:0]     wc_next;
  logic [5:0]           wc_set_next  [DEPTH];
  logic [NUM_SLOTS-1:0] slots_next   [DEPTH];
  logic [7:0]           kept_ways    [DEPTH];
  logic [COUNT_BITS-1:0] push_index;

  assign push_index = count - COUNT_BITS'(pop);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept_ways[i] = tc_ways[i];
      if (cancel && (tc_set[i] == cancel_set)) begin
        kept_ways[i][cancel_way] = 1'b0;
      end
    end
    if (head_tc_done) begin
      kept_ways[0] = '0;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i]   = valid[i];
      tc_set_next[i]  = tc_set[i];
      tc_ways_next[i] = kept_ways[i];
      wc_next[i]      = wc[i];
      wc_set_next[i]  = wc_set[i];
      slots_next[i]   = slots[i];
    end

    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        valid_next[i]   = valid[i+1];
        tc_set_next[i]  = tc_set[i+1];
        tc_ways_next[i] = kept_ways[i+1];
        wc_next[i]      = wc[i+1];
        wc_set_next[i]  = wc_set[i+1];
        slots_next[i]   = slots[i+1];
      end
      valid_next[DEPTH-1] = 1'b0;
    end

    if (push) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (COUNT_BITS'(i) == push_index) begin
          valid_next[i]   = 1'b1;
          tc_set_next[i]  = push_tc_set;
          tc_ways_next[i] = push_tc_ways;
          wc_next[i]      = push_wc;
          wc_set_next[i]  = push_wc_set;
          slots_next[i]   = push_slots;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    tc_set  <= tc_set_next;
    tc_ways <= tc_ways_next;
    wc      <= wc_next;
    wc_set  <= wc_set_next;
    slots   <= slots_next;
  end

  // ---------------------------------------------------------------- pending sets for lookups
  always_comb begin
    tc_pending = 1'b0;
    wc_pending = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && (tc_ways[i] != '0) && (tc_set[i] == check_tc_set)) begin
        tc_pending = 1'b1;
      end
      if (valid[i] && wc[i] && (wc_set[i] == check_wc_set)) begin
        wc_pending = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  // The head needs at most three tag operations (the translation cache
  // write, the locked read and its write), each granted within 32 cycles.
  localparam int HEAD_BOUND = 104;

  logic [7:0] head_age;

  always_ff @(posedge clk) begin
    if (!rst_n || !valid[0] || pop) begin
      head_age <= '0;
    end else if (head_age != '1) begin
      head_age <= head_age + 8'd1;
    end
  end

  a_head_bound : assert property (@(posedge clk) disable iff (!rst_n) head_age <= 8'(HEAD_BOUND))
    else $error("write-back not done within %0d cycles at the head", HEAD_BOUND);

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> !valid[DEPTH-1] || pop)
    else $error("write-back queue overflow");

endmodule
