// ============================================================================
// iqe_scan_shift_tb.sv
// Pseudo-random flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module iqe_scan_shift_tb;

  import iqe_pkg::SCAN_CHAINS;

  localparam real SHIFT_PERIOD_NS = 10.0;

  // A delay is only accepted over at least this many known samples, so that a
  // short run of matching bits at the end of the record cannot fit by chance.
  localparam int MIN_OVERLAP = 64;

  // ---------------------------------------------------------------- clocks
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2) clk      = !clk;
  always #(SHIFT_PERIOD_NS / 2) ring_clk = !ring_clk;

  // ---------------------------------------------------------------- scan ports
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------- design, inputs idle
  iqe_top dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .axi_arvalid     (),
    .axi_arready     (1'b0),
    .axi_arid        (),
    .axi_araddr      (),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_arlock      (),
    .axi_arcache     (),
    .axi_arprot      (),
    .axi_arqos       (),
    .axi_rvalid      (1'b0),
    .axi_rready      (),
    .axi_rid         (4'd0),
    .axi_rdata       (256'd0),
    .axi_rresp       (2'd0),
    .axi_rlast       (1'b0),
    .axi_awvalid     (),
    .axi_awready     (1'b0),
    .axi_awid        (),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_awsize      (),
    .axi_awburst     (),
    .axi_awlock      (),
    .axi_awcache     (),
    .axi_awprot      (),
    .axi_awqos       (),
    .axi_wvalid      (),
    .axi_wready      (1'b0),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (),
    .axi_bvalid      (1'b0),
    .axi_bready      (),
    .axi_bid         (4'd0),
    .axi_bresp       (2'd0),
    .xlt_req_valid   (1'b0),
    .xlt_req_ready   (),
    .xlt_req_vmid    (16'd0),
    .xlt_req_asid    (16'd0),
    .xlt_req_vpn     (36'd0),
    .xlt_rsp_valid   (),
    .xlt_rsp_tc_hit  (),
    .xlt_rsp_tc_way  (),
    .xlt_rsp_wc_hit  (),
    .xlt_rsp_wc_way  (),
    .xlt_rsp_gen     (),
    .xlt_fill_valid  (1'b0),
    .xlt_fill_ready  (),
    .xlt_fill_target (1'b0),
    .xlt_fill_set    (8'd0),
    .xlt_fill_way    (3'd0),
    .xlt_fill_vmid   (16'd0),
    .xlt_fill_asid   (16'd0),
    .xlt_fill_vpn    (36'd0),
    .xlt_fill_gen    (16'd0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b0),
    .ring_node_id    (4'd0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (),
    .ring_out_data   ()
  );

  // ---------------------------------------------------------------- pattern source
  // One 31-bit LFSR a chain (x^31 + x^28 + 1), each from its own seed, so a
  // short between two chains shows as a mismatch.
  logic [30:0] lfsr [SCAN_CHAINS];

  function automatic logic [30:0] lfsr_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // ---------------------------------------------------------------- record
  int                     length [SCAN_CHAINS];
  int                     cycles;
  logic [SCAN_CHAINS-1:0] sent [];
  logic [SCAN_CHAINS-1:0] seen [];

  // Smallest delay at which the output is the input with one polarity over
  // the rest of the record, or -1
  function automatic int fitted_delay(int chain, output logic inverted);
    for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      logic fits = 1'b1;
      inverted = seen[delay][chain] ^ sent[0][chain];
      for (int n = delay; n < cycles && fits; n++) begin
        if ($isunknown(seen[n][chain]) || seen[n][chain] !== (sent[n - delay][chain] ^ inverted)) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return delay;
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  // ---------------------------------------------------------------- shift and check
  initial begin
    automatic int longest = 0;
    automatic int failed  = 0;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan_shift: no +scan_length_%0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // The record must cover the longest chain twice over, once to fill it
    // with known data and once to compare.
    if (!$value$plusargs("shift_cycles=%d", cycles)) begin
      cycles = 2 * longest + MIN_OVERLAP;
    end
    if (cycles < longest + MIN_OVERLAP) begin
      $error("scan_shift: %0d cycles cannot cover a chain of %0d flops", cycles, longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      lfsr[chain] = 31'($urandom()) | 31'd1;
    end

    // scan_out is sampled and scan_in driven on the falling edge, so that
    // seen[n] carries sent[n - L] for a chain of L flops.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        lfsr[chain]    = lfsr_next(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
      sent[n] = scan_in;
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      automatic int    unknown    = 0;
      automatic int    mismatches = 0;
      automatic logic  reference  = 1'bx;
      int              measured;
      logic            inverted;
      string           parity;

      // Counts at the stitched length
      for (int n = length[chain]; n < cycles; n++) begin
        automatic logic difference = seen[n][chain] ^ sent[n - length[chain]][chain];
        if ($isunknown(difference)) begin
          unknown++;
        end else if ($isunknown(reference)) begin
          reference = difference;
        end else if (difference !== reference) begin
          mismatches++;
        end
      end

      measured = fitted_delay(chain, inverted);
      parity   = (measured < 0) ? "none" : (inverted ? "odd" : "even");

      if (measured == length[chain] && unknown == 0 && mismatches == 0) begin
        $display("scan_shift: chain %0d length %0d measured %0d inversions %s PASS",
                 chain, length[chain], measured, parity);
      end else begin
        failed++;
        $error("scan_shift: chain %0d length %0d measured %0d inversions %s mismatches %0d unknown %0d FAIL",
               chain, length[chain], measured, parity, mismatches, unknown);
      end
    end

    $display("scan_shift: %0d chains, %0d cycles of %0.1f ns, %0d failed",
             SCAN_CHAINS, cycles, SHIFT_PERIOD_NS, failed);
    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
