// ============================================================================
// iqe_fetch.sv
// Command line fetch over the AXI read channels
// ============================================================================

module iqe_fetch
  import iqe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // ---------------------------------------------------------------- queue state
  input  logic [NUM_QUEUES-1:0]            queue_run,
  input  logic [NUM_QUEUES*COUNT_BITS-1:0] queue_tail,
  input  logic [NUM_QUEUES*COUNT_BITS-1:0] queue_head,
  input  logic [NUM_QUEUES*4-1:0]          buffer_count,

  // ---------------------------------------------------------------- queue context
  output logic                             ctx_req_valid,
  input  logic                             ctx_req_ready,
  output logic [QUEUE_BITS-1:0]            ctx_req_queue,
  input  logic                             ctx_rsp_valid,
  input  ctx_ring_t                        ctx_rsp_data,

  // ---------------------------------------------------------------- AXI read address
  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  output logic [AXI_ID_BITS-1:0]           axi_arid,
  output logic [AXI_ADDR_BITS-1:0]         axi_araddr,
  output logic [7:0]                       axi_arlen,
  output logic [2:0]                       axi_arsize,
  output logic [1:0]                       axi_arburst,
  output logic                             axi_arlock,
  output logic [3:0]                       axi_arcache,
  output logic [2:0]                       axi_arprot,
  output logic [3:0]                       axi_arqos,

  // ---------------------------------------------------------------- AXI read data
  input  logic                             axi_rvalid,
  output logic                             axi_rready,
  input  logic [AXI_ID_BITS-1:0]           axi_rid,
  input  logic [AXI_DATA_BITS-1:0]         axi_rdata,
  input  logic [1:0]                       axi_rresp,
  input  logic                             axi_rlast,

  // ---------------------------------------------------------------- prefetch buffer writes
  output logic                             buffer_write_claim,
  output logic                             buffer_write_valid,
  output logic [QUEUE_BITS-1:0]            buffer_write_queue,
  output logic [2:0]                       buffer_write_index,
  output logic [127:0]                     buffer_write_data,

  // ---------------------------------------------------------------- queue errors
  output logic                             error_valid,
  output logic [QUEUE_BITS-1:0]            error_queue,
  output logic [3:0]                       error_code
);

  // ============================================================================
  // Per-queue fetch state
  // ============================================================================

  // fetch_count is the count of the next command to read. It only moves
  // when a read has returned without error, and follows QHEAD while the
  // queue is stopped.
  logic [COUNT_BITS-1:0] fetch_count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] read_busy;
  logic [NUM_QUEUES-1:0] read_drop;
  logic [NUM_QUEUES-1:0] read_error;
  logic [NUM_QUEUES-1:0] queue_halt;
  logic [3:0]            keep_mask [NUM_QUEUES];
  logic [2:0]            keep_count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] eligible;

  logic [COUNT_BITS-1:0] tail [NUM_QUEUES];
  logic [COUNT_BITS-1:0] head [NUM_QUEUES];
  logic [3:0]            count [NUM_QUEUES];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      tail[q]  = queue_tail[q*COUNT_BITS +: COUNT_BITS];
      head[q]  = queue_head[q*COUNT_BITS +: COUNT_BITS];
      count[q] = buffer_count[q*4 +: 4];
    end
  end

  // ---------------------------------------------------------------- eligibility
  // A queue may read when the rest of the current line fits beside the
  // commands already buffered.
  logic [NUM_QUEUES-1:0] eligible_next;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      eligible_next[q] = queue_run[q]
                      && !queue_halt[q]
                      && !read_busy[q]
                      && (tail[q] != fetch_count[q])
                      && ({1'b0, count[q]} <= 5'd4 + {3'd0, fetch_count[q][1:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  // ============================================================================
  // Read data capture
  // ============================================================================

  // rready is high every other cycle while a read is outstanding. The
  // captured beat is then written as two commands, one a cycle, in the
  // low phase and the following high phase.
  logic                     rready_q;
  logic                     rready_prev;
  logic                     beat_valid;
  logic [QUEUE_BITS-1:0]    beat_queue;
  logic [AXI_DATA_BITS-1:0] beat_data;
  logic [1:0]               beat_resp;
  logic                     beat_last;
  logic                     capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q    <= 1'b0;
      rready_prev <= 1'b0;
    end else begin
      rready_q    <= !rready_q && (|read_busy);
      rready_prev <= rready_q;
    end
  end

  assign axi_rready = rready_q;

  iqe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (rready_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (rready_q) begin
      beat_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge capture_clk) begin
    beat_queue <= axi_rid;
    beat_data  <= axi_rdata;
    beat_resp  <= axi_rresp;
    beat_last  <= axi_rlast;
  end

  // ---------------------------------------------------------------- command selection
  logic                  part_low;
  logic                  part_high;
  logic [1:0]            offset;
  logic [NUM_QUEUES-1:0] owned;
  logic [NUM_QUEUES-1:0] clean;
  logic                  beat_good;
  logic                  command_keep;
  logic                  beat_error;
  logic                  read_done;

  assign part_low  = beat_valid && !rready_q && rready_prev;
  assign part_high = beat_valid && rready_q && !rready_prev;
  assign offset    = {beat_last, part_high};

  assign owned = read_busy & ~read_drop & queue_run;
  assign clean = owned & ~read_error;

  assign beat_good    = clean[beat_queue] && (beat_resp == 2'b00);
  assign command_keep = keep_mask[beat_queue][offset];
  assign beat_error   = part_low
                     && clean[beat_queue]
                     && (beat_resp != 2'b00);
  assign read_done    = part_high
                     && beat_last
                     && read_busy[beat_queue];

  assign buffer_write_claim = part_low || part_high;
  assign buffer_write_valid = buffer_write_claim && beat_good && command_keep;
  assign buffer_write_queue = beat_queue;
  assign buffer_write_index = {fetch_count[beat_queue][2], offset};
  assign buffer_write_data  = part_high ? beat_data[255:128] : beat_data[127:0];

  // ---------------------------------------------------------------- read end
  // The read ends one cycle after its last write, when the prefetch buffer
  // has counted that write.
  logic                  finish;
  logic [QUEUE_BITS-1:0] finish_queue;
  logic                  finish_advance;
  logic [COUNT_BITS-1:0] finish_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    finish_queue   <= beat_queue;
    finish_advance <= beat_good;
    finish_count   <= fetch_count[beat_queue] + COUNT_BITS'(keep_count[beat_queue]);
  end

  // ============================================================================
  // Weighted round robin turn
  // ============================================================================

  typedef enum logic [2:0] {
    TURN_PICK,
    TURN_CTX_REQ,
    TURN_CTX_RSP,
    TURN_CHECK,
    TURN_AR_WAIT,
    TURN_DATA_WAIT
  } turn_state_t;

  turn_state_t           turn_state;
  logic [QUEUE_BITS-1:0] turn_queue;
  logic [35:0]           turn_base;
  logic [12:0]           turn_line_mask;
  logic [13:0]           turn_lines;
  logic [5:0]            turn_weight;
  logic [5:0]            turn_reads;

  // ---------------------------------------------------------------- turn queue snapshot
  // The turn queue's counts are registered once so that the address adder
  // starts from flops. All of them are one cycle old together.
  logic [COUNT_BITS-1:0] snap_tail;
  logic [COUNT_BITS-1:0] snap_head;
  logic [COUNT_BITS-1:0] snap_fetch;
  logic [3:0]            snap_count;
  logic                  snap_busy;
  logic                  snap_halt;
  logic                  snap_run;

  always_ff @(posedge clk) begin
    snap_tail  <= tail[turn_queue];
    snap_head  <= head[turn_queue];
    snap_fetch <= fetch_count[turn_queue];
    snap_count <= count[turn_queue];
    snap_busy  <= read_busy[turn_queue];
    snap_halt  <= queue_halt[turn_queue];
    snap_run   <= queue_run[turn_queue];
  end

  // ---------------------------------------------------------------- next queue
  logic [NUM_QUEUES-1:0] candidates;
  logic [NUM_QUEUES-1:0] upper;
  logic [NUM_QUEUES-1:0] choice;
  logic [NUM_QUEUES-1:0] choice_onehot;
  logic [QUEUE_BITS-1:0] pick;

  assign candidates    = eligible & ~read_busy & queue_run;
  assign upper         = candidates & ~((NUM_QUEUES'(2) << turn_queue) - NUM_QUEUES'(1));
  assign choice        = (|upper) ? upper : candidates;
  assign choice_onehot = choice & (~choice + NUM_QUEUES'(1));

  always_comb begin
    pick = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (choice_onehot[q]) begin
        pick = QUEUE_BITS'(q);
      end
    end
  end

  // ---------------------------------------------------------------- line read decision
  logic [3:0]            size_used;
  logic [5:0]            weight_used;
  logic [12:0]           line_number;
  logic [COUNT_BITS-1:0] pending;
  logic                  overflow;
  logic [COUNT_BITS-1:0] line_start;
  logic [COUNT_BITS-1:0] line_left;
  logic [2:0]            line_end;
  logic [3:0]            line_keep;
  logic                  can_read;
  logic                  more_lines;
  logic [35:0]           line_page;

  assign size_used    = (ctx_rsp_data.size < 4'd2) ? 4'd2 : ctx_rsp_data.size;
  assign weight_used  = (turn_weight == 6'd0) ? 6'd1 : turn_weight;
  assign line_number  = snap_fetch[14:2] & turn_line_mask;
  assign pending      = snap_tail - snap_head;
  assign overflow     = pending > {turn_lines, 2'b00};

  assign line_start   = {snap_fetch[COUNT_BITS-1:2], 2'b00};
  assign line_left    = snap_tail - line_start;
  assign line_end     = (line_left >= COUNT_BITS'(4)) ? 3'd4 : line_left[2:0];
  assign more_lines   = line_left > COUNT_BITS'(4);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line_keep[i] = (3'(i) < line_end) && (2'(i) >= snap_fetch[1:0]);
    end
  end

  assign can_read     = snap_run
                     && !snap_halt
                     && !snap_busy
                     && (snap_tail != snap_fetch)
                     && ({1'b0, snap_count} <= 5'd4 + {3'd0, snap_fetch[1:0]});

  assign line_page    = turn_base + {29'd0, line_number[12:6]};

  // ---------------------------------------------------------------- turn sequence
  logic overflow_post;
  logic issue;
  logic turn_end;

  assign overflow_post = (turn_state == TURN_CHECK) && snap_run && overflow && !beat_error;
  assign issue         = (turn_state == TURN_CHECK) && !overflow && can_read;

  always_comb begin
    turn_end = 1'b0;
    case (turn_state)
      TURN_CHECK     : turn_end = overflow_post || (!overflow && !can_read) || (overflow && !snap_run);
      TURN_AR_WAIT   : turn_end = !axi_arvalid && (turn_reads >= weight_used);
      TURN_DATA_WAIT : turn_end = !queue_run[turn_queue] || queue_halt[turn_queue] || !more_lines;
      default        : turn_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_state <= TURN_PICK;
      turn_queue <= QUEUE_BITS'(NUM_QUEUES - 1);
    end else begin
      case (turn_state)
        TURN_PICK : begin
          if (|candidates) begin
            turn_queue <= pick;
            turn_state <= TURN_CTX_REQ;
          end
        end
        TURN_CTX_REQ : begin
          if (ctx_req_ready) begin
            turn_state <= TURN_CTX_RSP;
          end
        end
        TURN_CTX_RSP : begin
          if (ctx_rsp_valid) begin
            turn_state <= TURN_CHECK;
          end
        end
        TURN_CHECK : begin
          if (issue) begin
            turn_state <= TURN_AR_WAIT;
          end
        end
        TURN_AR_WAIT : begin
          if (!axi_arvalid) begin
            turn_state <= TURN_DATA_WAIT;
          end
        end
        TURN_DATA_WAIT : begin
          if (!read_busy[turn_queue]) begin
            turn_state <= TURN_CHECK;
          end
        end
        default : begin
          turn_state <= TURN_PICK;
        end
      endcase
      if (turn_end) begin
        turn_state <= TURN_PICK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (turn_state == TURN_CTX_RSP && ctx_rsp_valid) begin
      turn_base      <= ctx_rsp_data.base;
      turn_line_mask <= (13'd1 << (size_used - 4'd2)) - 13'd1;
      turn_lines     <= 14'd1 << (size_used - 4'd2);
      turn_weight    <= ctx_rsp_data.weight;
      turn_reads     <= '0;
    end else if (issue) begin
      turn_reads <= turn_reads + 6'd1;
    end
  end

  assign ctx_req_valid = (turn_state == TURN_CTX_REQ);
  assign ctx_req_queue = turn_queue;

  // ============================================================================
  // AXI read address
  // ============================================================================

  // axi_arready drives the load of the valid register directly, so that
  // valid falls right after the handshake and the request is taken once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (issue) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  logic [41:0] line_address;

  always_ff @(posedge clk) begin
    if (issue) begin
      axi_arid     <= turn_queue;
      line_address <= {line_page, line_number[5:0]};
    end
  end

  assign axi_araddr = {line_address, 6'b000000};

  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b010;
  assign axi_arqos   = 4'd0;

  // ============================================================================
  // Per-queue updates
  // ============================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy  <= '0;
      read_drop  <= '0;
      read_error <= '0;
      queue_halt <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (read_busy[q] && !queue_run[q]) begin
          read_drop[q] <= 1'b1;
        end
        if (!queue_run[q]) begin
          queue_halt[q] <= 1'b0;
        end
      end
      if (beat_error) begin
        read_error[beat_queue] <= 1'b1;
        queue_halt[beat_queue] <= 1'b1;
      end
      if (overflow_post) begin
        queue_halt[turn_queue] <= 1'b1;
      end
      if (finish) begin
        read_busy[finish_queue]  <= 1'b0;
        read_drop[finish_queue]  <= 1'b0;
        read_error[finish_queue] <= 1'b0;
      end
      if (issue) begin
        read_busy[turn_queue] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- fetch counts
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n || !queue_run[q]) begin
        fetch_count[q] <= head[q];
      end else if (finish && finish_advance && (finish_queue == QUEUE_BITS'(q))) begin
        fetch_count[q] <= finish_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      keep_mask[turn_queue]  <= line_keep;
      keep_count[turn_queue] <= line_end - {1'b0, snap_fetch[1:0]};
    end
  end

  // ---------------------------------------------------------------- error report
  logic error_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid    <= 1'b0;
      error_queue    <= '0;
      error_overflow <= 1'b0;
    end else begin
      error_valid    <= beat_error || overflow_post;
      error_queue    <= beat_error ? beat_queue : turn_queue;
      error_overflow <= !beat_error;
    end
  end

  assign error_code = error_overflow ? ERR_OVERFLOW : ERR_FETCH;

  // ============================================================================
  // Checks
  // ============================================================================

  a_ar_reset : assert property (@(posedge clk)
    !rst_n |=> !axi_arvalid);

  a_r_reset : assert property (@(posedge clk)
    !rst_n |=> !axi_rready);

  a_ar_hold : assert property (@(posedge clk) disable iff (!rst_n)
    axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_arid) && $stable(axi_araddr));

  a_r_owned : assert property (@(posedge clk) disable iff (!rst_n)
    part_low |-> read_busy[beat_queue]);

  a_one_read : assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> !read_busy[turn_queue]);

endmodule
