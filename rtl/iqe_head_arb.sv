// ============================================================================
// iqe_head_arb.sv
// Queue head grant, one head a cycle
// ============================================================================

module iqe_head_arb
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ---------------------------------------------------------------- queue heads
  input  logic [NUM_QUEUES-1:0] head_valid,
  input  head_entry_t           head_entry [NUM_QUEUES],
  input  logic [NUM_QUEUES-1:0] head_illegal,

  // ---------------------------------------------------------------- slot and sync state
  input  logic [NUM_SLOTS-1:0]  slot_busy,
  input  logic [NUM_QUEUES-1:0] slot_held,
  input  logic [NUM_QUEUES-1:0] queue_active,
  input  logic                  sync_ready,

  // ---------------------------------------------------------------- grant of cycle t
  output logic                  grant_valid,
  output logic [QUEUE_BITS-1:0] grant_queue,

  // ---------------------------------------------------------------- grant in flight, cycle t+1
  output logic                  stage_valid,
  output logic [QUEUE_BITS-1:0] stage_queue,
  output logic                  stage_sync,
  output logic                  stage_illegal
);

  // ---------------------------------------------------------------- free slot count
  // A predicate is granted only if a slot stays free after the one that
  // the grant in flight will take.
  logic                  stage_pred;
  logic [NUM_QUEUES-1:0] stage_pred_queue;
  logic [3:0]            free_slots;
  logic                  slot_free;

  assign stage_pred = |stage_pred_queue;

  always_comb begin
    free_slots = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_slots = free_slots + {3'd0, !slot_busy[s]};
    end
  end

  assign slot_free = (free_slots > {3'd0, stage_pred});

  // ---------------------------------------------------------------- requests
  logic [NUM_QUEUES-1:0] head_sync;
  logic [NUM_QUEUES-1:0] pred_pending;
  logic [NUM_QUEUES-1:0] request;
  logic                  sync_free;
  logic                  grant_is_sync;

  assign sync_free = sync_ready && !(stage_valid && stage_sync);

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_sync[q]    = head_entry[q].is_sync && !head_illegal[q];
      pred_pending[q] = slot_held[q]
                     || queue_active[q]
                     || stage_pred_queue[q];
      request[q]      = head_valid[q]
                     && (head_illegal[q]
                     || (head_sync[q] && sync_free && !pred_pending[q])
                     || (!head_sync[q] && slot_free));
    end
  end

  // ---------------------------------------------------------------- round robin
  // The pointer is kept as the mask of queues above the last grant.
  logic [NUM_QUEUES-1:0] upper;
  logic [NUM_QUEUES-1:0] choice;
  logic [NUM_QUEUES-1:0] choice_onehot;
  logic [NUM_QUEUES-1:0] above;

  assign upper         = request & above;
  assign choice        = (|upper) ? upper : request;
  assign choice_onehot = choice & (~choice + NUM_QUEUES'(1));

  always_comb begin
    grant_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (choice_onehot[q]) begin
        grant_queue = QUEUE_BITS'(q);
      end
    end
  end

  assign grant_valid   = |request;
  assign grant_is_sync = |(choice_onehot & head_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above            <= '1;
      stage_valid      <= 1'b0;
      stage_queue      <= '0;
      stage_sync       <= 1'b0;
      stage_illegal    <= 1'b0;
      stage_pred_queue <= '0;
    end else begin
      stage_valid      <= grant_valid;
      stage_queue      <= grant_queue;
      stage_sync       <= grant_is_sync;
      stage_illegal    <= |(choice_onehot & head_illegal);
      stage_pred_queue <= choice_onehot & ~head_sync & ~head_illegal;
      if (grant_valid) begin
        above <= ~(choice_onehot | (choice_onehot - NUM_QUEUES'(1)));
      end
    end
  end

  // ---------------------------------------------------------------- checks
  a_sync_alone : assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid && grant_is_sync
      |-> !queue_active[grant_queue]
       && !slot_held[grant_queue]
       && !(stage_pred && (stage_queue == grant_queue))
       && sync_ready);

  a_pred_room : assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid && !grant_is_sync && !head_illegal[grant_queue] |-> slot_free);

endmodule
