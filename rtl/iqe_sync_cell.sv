// ============================================================================
// iqe_sync_cell.sv
// Two-flop synchronizer
// ============================================================================

module iqe_sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Each bit is synchronized on its own, so a vector must change in at most
  // one bit at a time (Gray code) or be qualified by a synchronized flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= '0;
      second_stage <= '0;
    end else begin
      first_stage  <= async_in;
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

endmodule
