// ============================================================================
// iqe_slot.sv
// One predicate slot
// ============================================================================

module iqe_slot
  import iqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- entry from the crossbar
  input  logic                  write,
  input  predicate_t            write_pred,
  input  logic                  write_leaf,

  // ---------------------------------------------------------------- reads
  input  logic [7:0]            scan_pointer,
  input  logic                  scan_issue,
  input  logic                  single_issue,
  input  logic                  read_done,
  input  logic                  writeback_add,
  input  logic                  writeback_done,

  // ---------------------------------------------------------------- lookup compare cycle
  input  logic [7:0]            lookup_tc_set,
  input  logic [5:0]            lookup_wc_set,
  output logic                  tc_unread,
  output logic                  wc_unread,

  // ---------------------------------------------------------------- state
  output logic                  active,
  output predicate_t            pred,
  output logic                  leaf,
  output logic                  scan_want,
  output logic                  single_want,
  output logic [NUM_QUEUES-1:0] queue_hold
);

  // Lookups in flight when the slot retires are answered within four cycles,
  // so the queue stays held that long after retirement.
  localparam int DRAIN_CYCLES = 4;

  // ---------------------------------------------------------------- predicate
  logic pred_clk;

  iqe_clock_gate u_pred_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    pred <= write_pred;
    leaf <= write_leaf;
  end

  // ---------------------------------------------------------------- occupancy
  logic       valid;
  logic [8:0] issued;
  logic [8:0] done;
  logic [7:0] start;
  logic [2:0] writeback_count;
  logic       reads_complete;
  logic       retire;

  assign reads_complete = pred.single ? (done != '0) : done[8];
  assign retire         = valid && reads_complete && (writeback_count == '0) && !writeback_add;

  assign scan_want   = valid && !pred.single && !issued[8];
  assign single_want = valid && pred.single && (issued == '0);
  assign active      = valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (retire) begin
      valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- read counts
  logic scan_step;

  assign scan_step = scan_issue && scan_want;

  always_ff @(posedge clk) begin
    if (!rst_n || write) begin
      issued <= '0;
    end else if (scan_step || single_issue) begin
      issued <= issued + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write) begin
      done <= '0;
    end else if (read_done) begin
      done <= done + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step && (issued == '0)) begin
      start <= scan_pointer;
    end
  end

  // ---------------------------------------------------------------- write-backs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_count <= '0;
    end else if (writeback_add && !writeback_done) begin
      writeback_count <= writeback_count + 3'd1;
    end else if (!writeback_add && writeback_done) begin
      writeback_count <= writeback_count - 3'd1;
    end
  end

  // ---------------------------------------------------------------- covered sets
  // A read counts as done two cycles after it is issued, when its write-back
  // is queued. Until then a lookup treats the set as unread.
  logic [7:0] tc_distance;
  logic [5:0] wc_distance;
  logic       tc_covered;
  logic       wc_covered;

  assign tc_distance = lookup_tc_set - start;
  assign wc_distance = lookup_wc_set - start[5:0];

  assign tc_covered = pred.single ? (done != '0) : ({1'b0, tc_distance} < done);
  assign wc_covered = pred.single ? (done != '0) : ((done >= 9'd64) || ({3'b0, wc_distance} < done));

  assign tc_unread = valid && !tc_covered;
  assign wc_unread = valid && !wc_covered;

  // ---------------------------------------------------------------- queue hold
  logic [2:0]            drain_count;
  logic [QUEUE_BITS-1:0] drain_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (retire) begin
      drain_count <= 3'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      drain_queue <= pred.queue;
    end
  end

  always_comb begin
    queue_hold = '0;
    if (valid) begin
      queue_hold[pred.queue] = 1'b1;
    end
    if (drain_count != '0) begin
      queue_hold[drain_queue] = 1'b1;
    end
  end

  // ---------------------------------------------------------------- checks
  a_write_free : assert property (@(posedge clk) disable iff (!rst_n) write |-> !valid)
    else $error("slot written while busy");

  a_writeback_live : assert property (@(posedge clk) disable iff (!rst_n) writeback_add |-> valid)
    else $error("write-back credited to a free slot");

  a_count_floor : assert property (@(posedge clk) disable iff (!rst_n)
                                   writeback_done |-> (writeback_count != '0) || writeback_add)
    else $error("write-back count below zero");

  a_drain_free : assert property (@(posedge clk) disable iff (!rst_n) retire |-> (drain_count == '0))
    else $error("slot retired again while its queue was still held");

endmodule
