// ============================================================================
// iqe_order_xbar.sv
// Granted head steering into a free slot
// ============================================================================

module iqe_order_xbar
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ---------------------------------------------------------------- grant in flight
  input  logic                  stage_valid,
  input  logic [QUEUE_BITS-1:0] stage_queue,
  input  logic                  stage_sync,
  input  logic                  stage_illegal,
  input  head_entry_t           head_entry [NUM_QUEUES],
  input  logic [NUM_QUEUES-1:0] head_leaf,

  // ---------------------------------------------------------------- slots
  input  logic [NUM_SLOTS-1:0]  slot_busy,
  output logic [NUM_SLOTS-1:0]  slot_write,
  output predicate_t            slot_write_pred,
  output logic                  slot_write_leaf,
  output logic [NUM_QUEUES-1:0] slot_held,

  // ---------------------------------------------------------------- sync to the completion unit
  output logic                  sync_valid,
  output logic [QUEUE_BITS-1:0] sync_queue,
  output logic [31:0]           sync_data,

  // ---------------------------------------------------------------- head count and illegal commands
  output logic                  head_advance_valid,
  output logic [QUEUE_BITS-1:0] head_advance_queue,
  output logic                  error_valid,
  output logic [QUEUE_BITS-1:0] error_queue
);

  // ---------------------------------------------------------------- steering
  // The head register still holds the granted entry in this cycle, because
  // a refill of that queue cannot land before the end of the next one.
  head_entry_t          entry;
  logic                 stage_pred;
  logic [NUM_SLOTS-1:0] slot_open;
  logic [NUM_SLOTS-1:0] slot_first;

  assign entry      = head_entry[stage_queue];
  assign stage_pred = stage_valid && !stage_sync && !stage_illegal;
  assign slot_open  = ~slot_busy;
  assign slot_first = slot_open & (~slot_open + NUM_SLOTS'(1));

  assign slot_write = stage_pred ? slot_first : '0;

  always_comb begin
    slot_write_pred       = entry.pred;
    slot_write_pred.queue = stage_queue;
  end

  assign slot_write_leaf = head_leaf[stage_queue];

  assign sync_valid = stage_valid && stage_sync;
  assign sync_queue = stage_queue;
  assign sync_data  = entry.sync_data;

  // Every grant moves its queue head: a predicate into a slot, a sync to
  // the completion unit, an illegal command out with its error.
  assign head_advance_valid = stage_valid;
  assign head_advance_queue = stage_queue;
  assign error_valid        = stage_valid && stage_illegal;
  assign error_queue        = stage_queue;

  // ---------------------------------------------------------------- slot owners
  logic [QUEUE_BITS-1:0] slot_queue [NUM_SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (slot_write[s]) begin
        slot_queue[s] <= stage_queue;
      end
    end
  end

  always_comb begin
    slot_held = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (slot_busy[s]) begin
        slot_held[slot_queue[s]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  a_pred_one_slot : assert property (@(posedge clk) disable iff (!rst_n)
    stage_pred |-> $onehot(slot_write) && ((slot_write & slot_busy) == '0));

  a_no_stray_write : assert property (@(posedge clk) disable iff (!rst_n)
    !stage_pred |-> (slot_write == '0));

  a_kind_matches : assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid && !stage_illegal |-> entry.is_sync == stage_sync);

  a_slot_taken : assert property (@(posedge clk) disable iff (!rst_n)
    stage_pred |=> (slot_busy & $past(slot_write)) == $past(slot_write));

endmodule
