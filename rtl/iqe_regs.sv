// ============================================================================
// iqe_regs.sv
// Register decode and per-queue state
// ============================================================================

module iqe_regs
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             reg_req_valid,
  output logic                             reg_req_ready,
  input  logic                             reg_req_write,
  input  logic [9:0]                       reg_req_addr,
  input  logic [31:0]                      reg_req_wdata,
  output logic                             reg_rsp_valid,
  input  logic                             reg_rsp_ready,
  output logic                             reg_rsp_error,
  output logic [31:0]                      reg_rsp_rdata,

  output logic                             ctx_req_valid,
  input  logic                             ctx_req_ready,
  output logic                             ctx_req_write,
  output logic [4:0]                       ctx_req_addr,
  output logic [45:0]                      ctx_req_wdata,
  input  logic                             ctx_rsp_valid,
  input  logic [45:0]                      ctx_rsp_rdata,

  output logic [NUM_QUEUES-1:0]            queue_run,
  output logic [NUM_QUEUES*COUNT_BITS-1:0] queue_tail,
  output logic [NUM_QUEUES*COUNT_BITS-1:0] queue_head,
  input  logic                             head_advance_valid,
  input  logic [QUEUE_BITS-1:0]            head_advance_queue,
  input  logic                             fetch_error_valid,
  input  logic [QUEUE_BITS-1:0]            fetch_error_queue,
  input  logic [3:0]                       fetch_error_code,
  input  logic                             decode_error_valid,
  input  logic [QUEUE_BITS-1:0]            decode_error_queue,
  input  logic                             cmpl_error_valid,
  input  logic [QUEUE_BITS-1:0]            cmpl_error_queue,

  input  logic [NUM_SLOTS-1:0]             slot_busy,
  input  logic                             tag_clear_done
);

  // ---------------------------------------------------------------- register words
  localparam logic [2:0] WORD_BASE_LO = 3'd0;
  localparam logic [2:0] WORD_BASE_HI = 3'd1;
  localparam logic [2:0] WORD_CMPL_LO = 3'd2;
  localparam logic [2:0] WORD_CMPL_HI = 3'd3;
  localparam logic [2:0] WORD_TAIL    = 3'd4;
  localparam logic [2:0] WORD_HEAD    = 3'd5;
  localparam logic [2:0] WORD_CTRL    = 3'd6;
  localparam logic [9:0] ADDR_STATUS  = 10'h100;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_CONTEXT,
    STATE_CONTEXT_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic   gate_reset;

  // ---------------------------------------------------------------- request
  logic                  request_clock;
  logic                  request_write;
  logic [9:0]            request_address;
  logic [31:0]           request_data;
  logic [QUEUE_BITS-1:0] address_queue;
  logic [2:0]            address_word;
  logic                  address_in_queues;
  logic                  address_status;
  logic                  address_mapped;
  logic                  address_writable;
  logic                  access_error;
  logic                  access_context;
  logic                  write_staging;
  logic                  write_tail;
  logic                  write_ctrl;
  logic [31:0]           local_rdata;
  logic [31:0]           context_rdata;
  logic [31:0]           status_word;
  ctx_ring_t             context_ring;
  ctx_completion_t       context_completion;

  // ---------------------------------------------------------------- staging
  logic        staging_clock;
  logic [31:2] staging;

  // ---------------------------------------------------------------- queue state
  logic [COUNT_BITS-1:0] tail [NUM_QUEUES];
  logic [COUNT_BITS-1:0] head [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] tail_clock;
  logic [NUM_QUEUES-1:0] head_clock;
  logic [NUM_QUEUES-1:0] queue_enable;
  logic [NUM_QUEUES-1:0] queue_error;
  logic [3:0]            queue_error_code [NUM_QUEUES];

  // ==========================================================================
  // Request handshake and sequence
  // ==========================================================================

  assign reg_req_ready = rst_n && (state == STATE_IDLE);
  assign reg_rsp_valid = rst_n && (state == STATE_RESPOND);
  assign ctx_req_valid = state == STATE_CONTEXT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req_valid && reg_req_ready) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= (access_context && !access_error) ? STATE_CONTEXT : STATE_RESPOND;
        end
        STATE_CONTEXT: begin
          if (ctx_req_ready) begin
            state <= request_write ? STATE_RESPOND : STATE_CONTEXT_WAIT;
          end
        end
        STATE_CONTEXT_WAIT: begin
          if (ctx_rsp_valid) begin
            state <= STATE_RESPOND;
          end
        end
        default: begin
          if (reg_rsp_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  iqe_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req_valid && reg_req_ready),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write   <= reg_req_write;
    request_address <= reg_req_addr;
    request_data    <= reg_req_wdata;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign address_queue     = request_address[6:3];
  assign address_word      = request_address[2:0];
  assign address_in_queues = request_address[9:7] == 3'd0;
  assign address_status    = request_address == ADDR_STATUS;
  assign address_mapped    = address_status || (address_in_queues && address_word != 3'd7);
  assign address_writable  = address_in_queues && address_word != 3'd7 && address_word != WORD_HEAD;
  assign access_error      = request_write ? !address_writable : !address_mapped;
  assign access_context    = address_in_queues && !address_word[2] && (!request_write || address_word[0]);

  assign write_staging = (state == STATE_DECODE) && request_write && address_in_queues
                         && (address_word == WORD_BASE_LO || address_word == WORD_CMPL_LO);
  assign write_tail    = (state == STATE_DECODE) && request_write && address_in_queues && address_word == WORD_TAIL;
  assign write_ctrl    = (state == STATE_DECODE) && request_write && address_in_queues && address_word == WORD_CTRL;

  // ==========================================================================
  // Queue context port
  // ==========================================================================

  // Word 0 of a queue holds its ring, word 1 its completion address. A HI
  // write commits the shared LO staging value with its own fields.
  assign ctx_req_write = request_write;
  assign ctx_req_addr  = {address_queue, address_word[1]};

  assign context_ring.base   = {request_data[15:0], staging[31:12]};
  assign context_ring.size   = request_data[19:16];
  assign context_ring.weight = request_data[29:24];
  assign context_completion.address = {request_data[15:0], staging[31:2]};

  assign ctx_req_wdata = address_word[1] ? context_completion : context_ring;

  always_comb begin
    ctx_ring_t       stored_ring;
    ctx_completion_t stored_completion;
    stored_ring       = ctx_rsp_rdata;
    stored_completion = ctx_rsp_rdata;
    case (address_word)
      WORD_BASE_LO: context_rdata = {stored_ring.base[19:0], 12'd0};
      WORD_BASE_HI: context_rdata = {2'd0, stored_ring.weight, 4'd0, stored_ring.size, stored_ring.base[35:20]};
      WORD_CMPL_LO: context_rdata = {stored_completion.address[29:0], 2'd0};
      WORD_CMPL_HI: context_rdata = {16'd0, stored_completion.address[45:30]};
      default:      context_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Local read data and response
  // ==========================================================================

  always_comb begin
    status_word                 = '0;
    status_word[0]              = tag_clear_done;
    status_word[1]              = 1'b1;
    status_word[8 +: NUM_SLOTS] = slot_busy;
    status_word[31:24]          = 8'(NUM_SLOTS);
  end

  always_comb begin
    local_rdata = '0;
    if (address_status) begin
      local_rdata = status_word;
    end else if (address_word == WORD_TAIL) begin
      local_rdata[COUNT_BITS-1:0] = tail[address_queue];
    end else if (address_word == WORD_HEAD) begin
      local_rdata[COUNT_BITS-1:0] = head[address_queue];
    end else if (address_word == WORD_CTRL) begin
      local_rdata[0]    = queue_enable[address_queue];
      local_rdata[1]    = queue_error[address_queue];
      local_rdata[11:8] = queue_error_code[address_queue];
    end
  end

  // A failed access returns data 0.
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      reg_rsp_error <= access_error;
      reg_rsp_rdata <= (access_error || request_write) ? 32'd0 : local_rdata;
    end else if (state == STATE_CONTEXT_WAIT && ctx_rsp_valid) begin
      reg_rsp_rdata <= context_rdata;
    end
  end

  // ==========================================================================
  // Staging register
  // ==========================================================================

  // ---------------------------------------------------------------- reset of gated registers
  // Registers on gated clocks are reset from this copy of rst_n, one cycle
  // late. Verilator lets such a register see a testbench's reset release in
  // the edge that releases it, and the copy avoids that race.
  always_ff @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  // ---------------------------------------------------------------- shared LO value
  iqe_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (write_staging || gate_reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (gate_reset) begin
      staging <= '0;
    end else begin
      staging <= request_data[31:2];
    end
  end

  // ==========================================================================
  // Per-queue state
  // ==========================================================================

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic                  fetch_hit;
    logic                  decode_hit;
    logic                  cmpl_hit;
    logic                  error_set;
    logic                  error_clear;
    logic [3:0]            error_code;
    logic [COUNT_BITS-1:0] tail_count;
    logic [COUNT_BITS-1:0] head_count;

    // ---------------------------------------------------------------- tail
    iqe_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    ((write_tail && address_queue == QUEUE_BITS'(q)) || gate_reset),
      .scan_en   (scan_en),
      .gated_clk (tail_clock[q])
    );

    always_ff @(posedge tail_clock[q]) begin
      if (gate_reset) begin
        tail_count <= '0;
      end else begin
        tail_count <= request_data[COUNT_BITS-1:0];
      end
    end

    // ---------------------------------------------------------------- head
    iqe_clock_gate u_head_gate (
      .clk       (clk),
      .enable    ((head_advance_valid && head_advance_queue == QUEUE_BITS'(q)) || gate_reset),
      .scan_en   (scan_en),
      .gated_clk (head_clock[q])
    );

    always_ff @(posedge head_clock[q]) begin
      if (gate_reset) begin
        head_count <= '0;
      end else begin
        head_count <= head_count + 1'b1;
      end
    end

    // ---------------------------------------------------------------- enable
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_enable[q] <= 1'b0;
      end else if (write_ctrl && address_queue == QUEUE_BITS'(q)) begin
        queue_enable[q] <= request_data[0];
      end
    end

    // ---------------------------------------------------------------- error
    // The first error keeps its code until software clears it. An error that
    // arrives with the clearing write is kept.
    assign fetch_hit   = fetch_error_valid && fetch_error_queue == QUEUE_BITS'(q);
    assign decode_hit  = decode_error_valid && decode_error_queue == QUEUE_BITS'(q);
    assign cmpl_hit    = cmpl_error_valid && cmpl_error_queue == QUEUE_BITS'(q);
    assign error_set   = fetch_hit || decode_hit || cmpl_hit;
    assign error_clear = write_ctrl && address_queue == QUEUE_BITS'(q) && request_data[1];
    assign error_code  = fetch_hit ? fetch_error_code : (decode_hit ? ERR_ILLEGAL : ERR_COMPLETION);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_error[q]      <= 1'b0;
        queue_error_code[q] <= ERR_NONE;
      end else if (error_set && (!queue_error[q] || error_clear)) begin
        queue_error[q]      <= 1'b1;
        queue_error_code[q] <= error_code;
      end else if (error_clear) begin
        queue_error[q]      <= 1'b0;
        queue_error_code[q] <= ERR_NONE;
      end
    end

    assign tail[q] = tail_count;
    assign head[q] = head_count;
    assign queue_tail[q*COUNT_BITS +: COUNT_BITS] = tail_count;
    assign queue_head[q*COUNT_BITS +: COUNT_BITS] = head_count;
  end

  assign queue_run = queue_enable & ~queue_error;

endmodule
