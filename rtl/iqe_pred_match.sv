// ============================================================================
// iqe_pred_match.sv
// One predicate against one tag entry
// ============================================================================

module iqe_pred_match #(
  parameter int FIRST_BIT = 0
) (
  input  logic                 use_vmid,
  input  logic                 use_asid,
  input  logic                 use_va,
  input  logic [15:0]          pred_vmid,
  input  logic [15:0]          pred_asid,
  input  logic [35:FIRST_BIT]  pred_vpn,
  input  logic [35:FIRST_BIT]  pred_vpn_mask,
  input  logic                 entry_valid,
  input  logic [15:0]          entry_vmid,
  input  logic [15:0]          entry_asid,
  input  logic [35:FIRST_BIT]  entry_number,
  input  logic                 low_match,
  output logic                 match
);

  logic vmid_match;
  logic asid_match;
  logic number_match;

  assign vmid_match   = !use_vmid || (entry_vmid == pred_vmid);
  assign asid_match   = !use_asid || (entry_asid == pred_asid);
  assign number_match = !use_va || (((entry_number ^ pred_vpn) & ~pred_vpn_mask) == '0);

  assign match = entry_valid && low_match && vmid_match && asid_match && number_match;

endmodule
