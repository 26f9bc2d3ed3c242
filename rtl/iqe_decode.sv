// ============================================================================
// iqe_decode.sv
// Command decoder and per-queue head registers
// ============================================================================

module iqe_decode
  import iqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [NUM_QUEUES-1:0] queue_run,

  // ---------------------------------------------------------------- commands from the prefetch buffer
  // The reserved command bits are not decoded.
  input  logic                  read_valid,
  input  logic [QUEUE_BITS-1:0] read_queue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]          read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- queue heads
  output logic [NUM_QUEUES-1:0] head_free,
  output logic [NUM_QUEUES-1:0] head_valid,
  output head_entry_t           head_entry [NUM_QUEUES],
  output logic [NUM_QUEUES-1:0] head_illegal,
  output logic [NUM_QUEUES-1:0] head_leaf,

  // ---------------------------------------------------------------- grant of cycle t
  input  logic                  grant_valid,
  input  logic [QUEUE_BITS-1:0] grant_queue
);

  // ============================================================================
  // Command fields
  // ============================================================================

  logic [7:0]  opcode;
  logic [5:0]  range;
  logic [5:0]  range_used;
  logic [15:0] vmid;
  logic [15:0] asid;
  logic [31:0] data;
  logic [35:0] vpn;

  assign opcode     = read_data[7:0];
  assign range      = read_data[13:8];
  assign vmid       = read_data[31:16];
  assign asid       = read_data[47:32];
  assign data       = read_data[95:64];
  assign vpn        = read_data[111:76];
  assign range_used = (range > 6'd36) ? 6'd36 : range;

  // ---------------------------------------------------------------- predicate
  logic        is_all;
  logic        is_vmid;
  logic        is_asid;
  logic        is_va;
  logic        is_va_vmid;
  logic        is_sync;
  logic        is_illegal;
  logic        use_vmid;
  logic        use_asid;
  logic        use_va;
  logic        single;
  logic        leaf;
  logic [15:0] word_high;
  logic [15:0] word_low;
  logic [35:0] vpn_mask;

  assign is_all     = (opcode == OP_INV_ALL);
  assign is_vmid    = (opcode == OP_INV_VMID);
  assign is_asid    = (opcode == OP_INV_ASID);
  assign is_va      = (opcode == OP_INV_VA);
  assign is_va_vmid = (opcode == OP_INV_VA_VMID);
  assign is_sync    = (opcode == OP_SYNC);
  assign is_illegal = !(is_all || is_vmid || is_asid || is_va || is_va_vmid || is_sync);

  assign use_vmid = is_vmid || is_asid || is_va || is_va_vmid;
  assign use_asid = is_asid || is_va;
  assign use_va   = is_va || is_va_vmid;
  assign single   = use_va && (range == 6'd0);
  assign leaf     = use_va && read_data[14];

  // A predicate without a page range gets a full mask, so that it also
  // matches every page where use_va is not looked at.
  assign vpn_mask = use_va ? ~(36'hf_ffff_ffff << range_used) : '1;

  // A sync has no VMID or ASID, so its completion word is kept in those
  // two fields of the head register.
  assign word_high = is_sync ? data[31:16] : vmid;
  assign word_low  = is_sync ? data[15:0] : asid;

  // ============================================================================
  // Head registers
  // ============================================================================

  // An illegal command also takes the head. It is granted like any entry
  // and stops further fills of its queue until the queue is stopped.
  logic [NUM_QUEUES-1:0] valid_q;
  logic [NUM_QUEUES-1:0] halt_q;
  logic [NUM_QUEUES-1:0] load;
  logic [NUM_QUEUES-1:0] granted;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      load[q]    = read_valid && (read_queue == QUEUE_BITS'(q)) && queue_run[q] && !halt_q[q] && !valid_q[q];
      granted[q] = grant_valid && (grant_queue == QUEUE_BITS'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      halt_q  <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (!queue_run[q]) begin
          valid_q[q] <= 1'b0;
          halt_q[q]  <= 1'b0;
        end else if (load[q]) begin
          valid_q[q] <= 1'b1;
          halt_q[q]  <= is_illegal;
        end else if (granted[q]) begin
          valid_q[q] <= 1'b0;
        end
      end
    end
  end

  assign head_free  = ~valid_q & ~halt_q;
  assign head_valid = valid_q & queue_run;

  // ---------------------------------------------------------------- gated entry banks
  // The queue field is the bank's own number and is not stored.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_head
    logic        entry_clk;
    logic        sync_q;
    logic        illegal_q;
    logic        leaf_q;
    logic [3:0]  use_q;
    logic [15:0] high_q;
    logic [15:0] low_q;
    logic [35:0] vpn_q;
    logic [35:0] mask_q;

    iqe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[q]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sync_q    <= is_sync;
      illegal_q <= is_illegal;
      leaf_q    <= leaf;
      use_q     <= {use_vmid, use_asid, use_va, single};
      high_q    <= word_high;
      low_q     <= word_low;
      vpn_q     <= vpn;
      mask_q    <= vpn_mask;
    end

    assign head_entry[q] = '{
      is_sync   : sync_q,
      sync_data : {high_q, low_q},
      pred      : '{
        queue    : QUEUE_BITS'(q),
        use_vmid : use_q[3],
        use_asid : use_q[2],
        use_va   : use_q[1],
        single   : use_q[0],
        vmid     : high_q,
        asid     : low_q,
        vpn      : vpn_q,
        vpn_mask : mask_q
      }
    };

    assign head_illegal[q] = illegal_q;
    assign head_leaf[q]    = leaf_q;
  end

  // ---------------------------------------------------------------- checks
  a_no_reload : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && queue_run[read_queue] && !halt_q[read_queue] |-> !valid_q[read_queue]);

  a_stable_after_grant : assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid |=> !load[$past(grant_queue)]);

endmodule
