// ============================================================================
// iqe_completion.sv
// Sync completion write on the AXI write channels
// ============================================================================

module iqe_completion
  import iqe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // ---------------------------------------------------------------- sync from the crossbar
  input  logic                       sync_valid,
  output logic                       sync_ready,
  input  logic [QUEUE_BITS-1:0]      sync_queue,
  input  logic [31:0]                sync_data,

  // ---------------------------------------------------------------- queue context
  output logic                       ctx_req_valid,
  input  logic                       ctx_req_ready,
  output logic [QUEUE_BITS-1:0]      ctx_req_queue,
  input  logic                       ctx_rsp_valid,
  input  ctx_completion_t            ctx_rsp_data,

  // ---------------------------------------------------------------- AXI write address
  output logic                       axi_awvalid,
  input  logic                       axi_awready,
  output logic [AXI_ID_BITS-1:0]     axi_awid,
  output logic [AXI_ADDR_BITS-1:0]   axi_awaddr,
  output logic [7:0]                 axi_awlen,
  output logic [2:0]                 axi_awsize,
  output logic [1:0]                 axi_awburst,
  output logic                       axi_awlock,
  output logic [3:0]                 axi_awcache,
  output logic [2:0]                 axi_awprot,
  output logic [3:0]                 axi_awqos,

  // ---------------------------------------------------------------- AXI write data
  output logic                       axi_wvalid,
  input  logic                       axi_wready,
  output logic [AXI_DATA_BITS-1:0]   axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0] axi_wstrb,
  output logic                       axi_wlast,

  // ---------------------------------------------------------------- AXI write response
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [AXI_ID_BITS-1:0]     axi_bid,
  input  logic [1:0]                 axi_bresp,

  // ---------------------------------------------------------------- queue errors
  output logic                       error_valid,
  output logic [QUEUE_BITS-1:0]      error_queue
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_CTX_REQ,
    WRITE_CTX_RSP,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t          state;
  logic [QUEUE_BITS-1:0] write_queue;
  logic [31:0]           write_data;

  // ---------------------------------------------------------------- response capture
  // The response is seen one cycle after its handshake, so bready stays
  // high for that one cycle more. No second response can arrive then
  // because only one write is outstanding.
  logic                   response_valid;
  logic [1:0]             response_code;
  logic [AXI_ID_BITS-1:0] response_id;
  logic                   bready_prev;
  logic                   response_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      bready_prev    <= 1'b0;
    end else begin
      response_valid <= axi_bvalid;
      bready_prev    <= axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_code <= axi_bresp;
    response_id   <= axi_bid;
  end

  assign response_seen = (state == WRITE_RESPONSE) && response_valid && bready_prev;

  // ---------------------------------------------------------------- sequence
  logic start;

  assign start = (state == WRITE_CTX_RSP) && ctx_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WRITE_IDLE;
    end else begin
      case (state)
        WRITE_IDLE : begin
          if (sync_valid) begin
            state <= WRITE_CTX_REQ;
          end
        end
        WRITE_CTX_REQ : begin
          if (ctx_req_ready) begin
            state <= WRITE_CTX_RSP;
          end
        end
        WRITE_CTX_RSP : begin
          if (ctx_rsp_valid) begin
            state <= WRITE_RESPONSE;
          end
        end
        WRITE_RESPONSE : begin
          if (response_seen) begin
            state <= WRITE_IDLE;
          end
        end
        default : begin
          state <= WRITE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_IDLE && sync_valid) begin
      write_queue <= sync_queue;
      write_data  <= sync_data;
    end
  end

  assign sync_ready    = (state == WRITE_IDLE);
  assign ctx_req_valid = (state == WRITE_CTX_REQ);
  assign ctx_req_queue = write_queue;

  // ============================================================================
  // AXI write channels
  // ============================================================================

  // axi_awready and axi_wready load their valid registers directly, so each
  // channel drops its valid in the cycle after its own handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_bready  <= 1'b0;
    end else begin
      if (start) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (start) begin
        axi_wvalid <= 1'b1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      if (start) begin
        axi_bready <= 1'b1;
      end else if (response_seen) begin
        axi_bready <= 1'b0;
      end
    end
  end

  // The queue and data registers hold still for the whole write, so they
  // drive the ports directly. Each output register fans out to the
  // lanes or strobe bits that repeat it.
  logic [45:0] word_address;
  logic [7:0]  lane;

  always_ff @(posedge clk) begin
    if (start) begin
      word_address <= ctx_rsp_data.address;
      lane         <= 8'd1 << ctx_rsp_data.address[2:0];
    end
  end

  assign axi_awid   = write_queue;
  assign axi_awaddr = {word_address, 2'b00};
  assign axi_wdata  = {(AXI_DATA_BITS/32){write_data}};

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      axi_wstrb[4*l +: 4] = {4{lane[l]}};
    end
  end

  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd2;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'b010;
  assign axi_awqos   = 4'd0;
  assign axi_wlast   = 1'b1;

  // ---------------------------------------------------------------- error report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_queue <= '0;
    end else begin
      error_valid <= response_seen && (response_code != 2'b00);
      error_queue <= write_queue;
    end
  end

  // ---------------------------------------------------------------- checks
  a_aw_reset : assert property (@(posedge clk)
    !rst_n |=> !axi_awvalid && !axi_wvalid && !axi_bready);

  a_aw_hold : assert property (@(posedge clk) disable iff (!rst_n)
    axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awid) && $stable(axi_awaddr));

  a_w_hold : assert property (@(posedge clk) disable iff (!rst_n)
    axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb));

  a_aw_w_together : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(axi_awvalid) == $rose(axi_wvalid));

  a_sync_accepted : assert property (@(posedge clk) disable iff (!rst_n)
    sync_valid |-> sync_ready);

  a_response_id : assert property (@(posedge clk) disable iff (!rst_n)
    response_seen |-> response_id == axi_awid);

endmodule
