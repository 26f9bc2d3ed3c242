// ============================================================================
// iqe_scan_ctrl.sv
// Scan pointer, single-page reads, generation and history
// ============================================================================

module iqe_scan_ctrl
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ---------------------------------------------------------------- predicate entry
  input  logic [NUM_SLOTS-1:0] slot_write,
  input  predicate_t           slot_write_pred,
  input  logic                 slot_write_leaf,

  // ---------------------------------------------------------------- scan pointer
  input  logic                 scan_issue,
  output logic [7:0]           scan_pointer,

  // ---------------------------------------------------------------- single-page reads
  input  logic [NUM_SLOTS-1:0] single_want,
  input  predicate_t           slot_pred [NUM_SLOTS],
  input  logic                 single_issue,
  output logic                 single_valid,
  output logic [NUM_SLOTS-1:0] single_select,
  output logic [7:0]           single_tc_set,
  output logic [5:0]           single_wc_set,

  // ---------------------------------------------------------------- generation and history
  output logic [GEN_BITS-1:0]  generation,
  output predicate_t           history [HISTORY_DEPTH],
  output logic [HISTORY_DEPTH-1:0] history_leaf
);

  localparam int SLOT_BITS = (NUM_SLOTS > 1) ? $clog2(NUM_SLOTS) : 1;

  logic entering;

  assign entering = |slot_write;

  // ---------------------------------------------------------------- scan pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
    end else if (scan_issue) begin
      scan_pointer <= scan_pointer + 8'd1;
    end
  end

  // ---------------------------------------------------------------- single-page round robin
  logic [SLOT_BITS-1:0] last_served;
  logic [SLOT_BITS-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (single_want[i]) begin
        chosen = SLOT_BITS'(i);
      end
    end
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      if (single_want[i] && (SLOT_BITS'(i) > last_served)) begin
        chosen = SLOT_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= '0;
    end else if (single_issue) begin
      last_served <= chosen;
    end
  end

  assign single_valid  = |single_want;
  assign single_select = single_valid ? (NUM_SLOTS'(1) << chosen) : '0;

  always_comb begin
    single_tc_set = '0;
    single_wc_set = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (single_select[i]) begin
        single_tc_set = single_tc_set | slot_pred[i].vpn[7:0];
        single_wc_set = single_wc_set | slot_pred[i].vpn[14:9];
      end
    end
  end

  // ---------------------------------------------------------------- generation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= '0;
    end else if (entering) begin
      generation <= generation + GEN_BITS'(1);
    end
  end

  // ---------------------------------------------------------------- history of the last eight entries
  // Entry k is the predicate numbered generation - k. Only entries younger
  // than a fill are ever compared, so the history needs no reset.
  logic history_clk;

  iqe_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (entering),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0]   <= slot_write_pred;
    history_leaf <= {history_leaf[HISTORY_DEPTH-2:0], slot_write_leaf};
    for (int k = 1; k < HISTORY_DEPTH; k++) begin
      history[k] <= history[k-1];
    end
  end

  // ---------------------------------------------------------------- checks
  a_one_entry : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(slot_write))
    else $error("more than one slot written in a cycle");

endmodule
