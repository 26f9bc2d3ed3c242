// ============================================================================
// iqe_prefetch.sv
// Per-queue prefetch buffer and head fill arbiter
// ============================================================================

module iqe_prefetch
  import iqe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // ---------------------------------------------------------------- queue state
  input  logic [NUM_QUEUES-1:0]            queue_run,
  input  logic [NUM_QUEUES*COUNT_BITS-1:0] queue_head,

  // ---------------------------------------------------------------- command writes from fetch
  input  logic                             write_claim,
  input  logic                             write_valid,
  input  logic [QUEUE_BITS-1:0]            write_queue,
  input  logic [2:0]                       write_index,
  input  logic [127:0]                     write_data,
  output logic [NUM_QUEUES*4-1:0]          buffer_count,

  // ---------------------------------------------------------------- head fill into the decoder
  input  logic [NUM_QUEUES-1:0]            head_free,
  output logic                             read_valid,
  output logic [QUEUE_BITS-1:0]            read_queue,
  output logic [127:0]                     read_data
);

  // ---------------------------------------------------------------- per-queue pointers
  // Command count n sits at index n mod 8, so a stopped queue restarts
  // its read index from QHEAD.
  logic [2:0] read_index [NUM_QUEUES];
  logic [3:0] held [NUM_QUEUES];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      buffer_count[q*4 +: 4] = held[q];
    end
  end

  // ---------------------------------------------------------------- head fill arbiter
  // The read channel claims the port for every half beat, kept or not,
  // because the claim comes straight from flops and the keep decision is
  // late. The queue read in the previous cycle is left out because its
  // head register is not yet loaded.
  logic [NUM_QUEUES-1:0] in_flight;
  logic [NUM_QUEUES-1:0] candidates;
  logic [NUM_QUEUES-1:0] upper;
  logic [NUM_QUEUES-1:0] choice;
  logic [NUM_QUEUES-1:0] choice_onehot;
  logic [QUEUE_BITS-1:0] fill_queue;
  logic [NUM_QUEUES-1:0] above;
  logic                  fill;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      in_flight[q]  = read_valid && (read_queue == QUEUE_BITS'(q));
      candidates[q] = (held[q] != 4'd0) && head_free[q] && queue_run[q] && !in_flight[q];
    end
  end

  assign upper         = candidates & above;
  assign choice        = (|upper) ? upper : candidates;
  assign choice_onehot = choice & (~choice + NUM_QUEUES'(1));

  always_comb begin
    fill_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (choice_onehot[q]) begin
        fill_queue = QUEUE_BITS'(q);
      end
    end
  end

  assign fill = !write_claim && (|candidates);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_queue <= '0;
      above      <= '1;
    end else begin
      read_valid <= fill;
      if (fill) begin
        read_queue <= fill_queue;
        above      <= ~(choice_onehot | (choice_onehot - NUM_QUEUES'(1)));
      end
    end
  end

  // ---------------------------------------------------------------- occupancy
  // A write is counted one cycle late, because the keep decision arrives
  // late in its cycle. The fetch unit holds the read busy for that cycle.
  logic                  written;
  logic [QUEUE_BITS-1:0] written_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_queue <= write_queue;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n || !queue_run[q]) begin
        held[q]       <= 4'd0;
        read_index[q] <= queue_head[q*COUNT_BITS +: 3];
      end else begin
        held[q] <= held[q]
                 + {3'd0, written && (written_queue == QUEUE_BITS'(q))}
                 - {3'd0, fill && (fill_queue == QUEUE_BITS'(q))};
        if (fill && (fill_queue == QUEUE_BITS'(q))) begin
          read_index[q] <= read_index[q] + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- command halves
  logic       ram_enable;
  logic [6:0] ram_address;

  assign ram_enable  = write_valid || fill;
  assign ram_address = write_claim ? {write_queue, write_index}
                                   : {fill_queue, read_index[fill_queue]};

  iqe_sram_prefetch u_sram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  iqe_sram_prefetch u_sram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (write_data[127:64]),
    .read_data  (read_data[127:64])
  );

  // ---------------------------------------------------------------- checks
  a_claimed : assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> write_claim);

  logic [3:0] held_now;

  assign held_now = held[write_queue] + {3'd0, written && (written_queue == write_queue)};

  a_no_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> held_now < 4'd8);

  a_fill_ordered : assert property (@(posedge clk) disable iff (!rst_n)
    write_valid && queue_run[write_queue]
      |-> write_index == 3'(read_index[write_queue] + held_now[2:0]));

endmodule
