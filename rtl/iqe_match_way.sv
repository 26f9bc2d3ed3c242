// ============================================================================
// iqe_match_way.sv
// Per-way compare slice
// ============================================================================

module iqe_match_way
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 4,
  parameter bit WALK      = 1'b0,
  // Translation cache ways hold VA[47:20] at bits 30:3, walk cache ways hold
  // VA[47:27] at bits 30:10. The set bits below are compared once per slot.
  localparam int FIRST_BIT = WALK ? 15 : 8,
  localparam int LOW_BIT   = FIRST_BIT - 5
) (
  input  logic                 clk,
  input  logic [63:LOW_BIT]    tag,
  input  logic [15:0]          key_vmid,
  input  logic [15:0]          key_asid,
  input  logic [35:FIRST_BIT]  key_number,
  input  predicate_t           pred [NUM_SLOTS],
  input  logic [NUM_SLOTS-1:0] set_match,
  output logic                 key_hit,
  output logic [NUM_SLOTS-1:0] pred_hit
);

  // ---------------------------------------------------------------- tag fields
  logic                 entry_valid;
  logic [15:0]          entry_vmid;
  logic [15:0]          entry_asid;
  logic [35:FIRST_BIT]  entry_number;

  assign entry_valid  = tag[63];
  assign entry_vmid   = tag[62:47];
  assign entry_asid   = tag[46:31];
  assign entry_number = tag[30:LOW_BIT];

  // ---------------------------------------------------------------- lookup key
  logic key_match;

  assign key_match = entry_valid
                  && (entry_vmid == key_vmid)
                  && (entry_asid == key_asid)
                  && (entry_number == key_number);

  // ---------------------------------------------------------------- predicates
  logic [NUM_SLOTS-1:0] pred_match;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    iqe_pred_match #(
      .FIRST_BIT (FIRST_BIT)
    ) u_pred_match (
      .use_vmid      (pred[s].use_vmid),
      .use_asid      (pred[s].use_asid),
      .use_va        (pred[s].use_va),
      .pred_vmid     (pred[s].vmid),
      .pred_asid     (pred[s].asid),
      .pred_vpn      (pred[s].vpn[35:FIRST_BIT]),
      .pred_vpn_mask (pred[s].vpn_mask[35:FIRST_BIT]),
      .entry_valid   (entry_valid),
      .entry_vmid    (entry_vmid),
      .entry_asid    (entry_asid),
      .entry_number  (entry_number),
      .low_match     (set_match[s]),
      .match         (pred_match[s])
    );
  end

  // ---------------------------------------------------------------- match bits
  always_ff @(posedge clk) begin
    key_hit  <= key_match;
    pred_hit <= pred_match;
  end

endmodule
