// ============================================================================
// iqe_sram_prefetch.sv
// Prefetch buffer SRAM wrapper
// ============================================================================

module iqe_sram_prefetch (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
