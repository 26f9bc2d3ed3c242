// ============================================================================
// iqe_four_state_tb.sv
// Control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module iqe_four_state_tb;

  import iqe_pkg::*;

  // ---------------------------------------------------------------- clocks
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.588 clk      = !clk;
  always #2.5   ring_clk = !ring_clk;

  // ---------------------------------------------------------------- inputs held idle
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;

  logic axi_arvalid;
  logic axi_rready;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;
  logic xlt_req_ready;
  logic xlt_rsp_valid;
  logic xlt_fill_ready;
  logic ring_out_valid;

  // Control outputs, in one vector so that a single check covers them.
  logic [8:0] control;

  assign control = {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready,
                    xlt_req_ready, xlt_rsp_valid, xlt_fill_ready, ring_out_valid};

  iqe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_arid       (),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_arlock     (),
    .axi_arcache    (),
    .axi_arprot     (),
    .axi_arqos      (),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rid        ('0),
    .axi_rdata      ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awid       (),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_awsize     (),
    .axi_awburst    (),
    .axi_awlock     (),
    .axi_awcache    (),
    .axi_awprot     (),
    .axi_awqos      (),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (),
    .axi_wstrb      (),
    .axi_wlast      (),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        ('0),
    .axi_bresp      ('0),
    .xlt_req_valid  (1'b0),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_vmid   ('0),
    .xlt_req_asid   ('0),
    .xlt_req_vpn    ('0),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_tc_hit (),
    .xlt_rsp_tc_way (),
    .xlt_rsp_wc_hit (),
    .xlt_rsp_wc_way (),
    .xlt_rsp_gen    (),
    .xlt_fill_valid (1'b0),
    .xlt_fill_ready (xlt_fill_ready),
    .xlt_fill_target(1'b0),
    .xlt_fill_set   ('0),
    .xlt_fill_way   ('0),
    .xlt_fill_vmid  ('0),
    .xlt_fill_asid  ('0),
    .xlt_fill_vpn   ('0),
    .xlt_fill_gen   ('0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (4'd3),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  ()
  );

  // ---------------------------------------------------------------- sequence
  // Both resets are held for eight ring cycles, then the block runs past the
  // tag clear. Every control output is checked at each core edge from the
  // second edge of the reset on.
  int unsigned edges;
  int unsigned unknown;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges >= 2 && $isunknown(control)) begin
      unknown <= unknown + 1;
      if (unknown < 10) begin
        $display("four_state: unknown control output %b at core edge %0d", control, edges);
      end
    end
  end

  initial begin
    edges   = 0;
    unknown = 0;
    repeat (8) @(posedge ring_clk);
    rst_n      <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (400) @(posedge clk);
    if (unknown != 0 || edges < 400) begin
      $error("four_state: %0d unknown control outputs over %0d core edges", unknown, edges);
      $display("FOUR STATE FAIL");
    end else begin
      $display("four_state: every control output known on %0d core edges", edges);
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
