// ============================================================================
// iqe_qctx.sv
// Queue context memory and its port arbiter
// ============================================================================

module iqe_qctx
  import iqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---------------------------------------------------------------- register port
  input  logic                  regs_req_valid,
  output logic                  regs_req_ready,
  input  logic                  regs_req_write,
  input  logic [4:0]            regs_req_addr,
  input  logic [45:0]           regs_req_wdata,
  output logic                  regs_rsp_valid,
  output logic [45:0]           regs_rsp_rdata,

  // ---------------------------------------------------------------- fetch port, word 2q
  input  logic                  fetch_req_valid,
  output logic                  fetch_req_ready,
  input  logic [QUEUE_BITS-1:0] fetch_req_queue,
  output logic                  fetch_rsp_valid,
  output ctx_ring_t             fetch_rsp_data,

  // ---------------------------------------------------------------- completion port, word 2q+1
  input  logic                  cmpl_req_valid,
  output logic                  cmpl_req_ready,
  input  logic [QUEUE_BITS-1:0] cmpl_req_queue,
  output logic                  cmpl_rsp_valid,
  output ctx_completion_t       cmpl_rsp_data
);

  logic        ram_enable;
  logic        ram_write;
  logic [4:0]  ram_address;
  logic [45:0] ram_write_data;
  logic [45:0] ram_read_data;

  // ---------------------------------------------------------------- fixed priority
  // The register port comes first because it is rare and a ring request
  // waits on it. The completion unit holds one sync at a time.
  assign regs_req_ready  = 1'b1;
  assign cmpl_req_ready  = !regs_req_valid;
  assign fetch_req_ready = !regs_req_valid && !cmpl_req_valid;

  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = {fetch_req_queue, 1'b0};
    ram_write_data = regs_req_wdata;
    if (regs_req_valid) begin
      ram_enable  = 1'b1;
      ram_write   = regs_req_write;
      ram_address = regs_req_addr;
    end else if (cmpl_req_valid) begin
      ram_enable  = 1'b1;
      ram_address = {cmpl_req_queue, 1'b1};
    end else if (fetch_req_valid) begin
      ram_enable  = 1'b1;
    end
  end

  iqe_sram_qctx u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // ---------------------------------------------------------------- responses
  // Every accepted register request is answered, writes included, so that
  // the register unit can wait for the response in both cases.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regs_rsp_valid  <= 1'b0;
      cmpl_rsp_valid  <= 1'b0;
      fetch_rsp_valid <= 1'b0;
    end else begin
      regs_rsp_valid  <= regs_req_valid;
      cmpl_rsp_valid  <= cmpl_req_valid && cmpl_req_ready;
      fetch_rsp_valid <= fetch_req_valid && fetch_req_ready;
    end
  end

  assign regs_rsp_rdata = ram_read_data;
  assign fetch_rsp_data = ctx_ring_t'(ram_read_data);
  assign cmpl_rsp_data  = ctx_completion_t'(ram_read_data);

  // ---------------------------------------------------------------- checks
  a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({regs_req_valid && regs_req_ready,
              cmpl_req_valid && cmpl_req_ready,
              fetch_req_valid && fetch_req_ready}));

endmodule
