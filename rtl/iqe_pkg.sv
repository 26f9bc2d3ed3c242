// ============================================================================
// iqe_pkg.sv
// Shared sizes, field layouts and types
// ============================================================================

package iqe_pkg;

  // ---------------------------------------------------------------- queues
  localparam int NUM_QUEUES   = 16;
  localparam int QUEUE_BITS   = 4;
  localparam int COUNT_BITS   = 16;

  // ---------------------------------------------------------------- tags
  localparam int TC_WAYS  = 8;
  localparam int WC_WAYS  = 4;
  localparam int GEN_BITS = 16;
  localparam int HISTORY_DEPTH = 8;

  // ---------------------------------------------------------------- AXI
  localparam int AXI_ADDR_BITS = 48;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS   = 4;

  // ---------------------------------------------------------------- scan
  localparam int CORE_CHAINS = 8;
  localparam int SCAN_CHAINS = CORE_CHAINS + 1;

  // ---------------------------------------------------------------- command opcodes
  localparam logic [7:0] OP_INV_ALL      = 8'h01;
  localparam logic [7:0] OP_INV_VMID     = 8'h02;
  localparam logic [7:0] OP_INV_ASID     = 8'h03;
  localparam logic [7:0] OP_INV_VA       = 8'h04;
  localparam logic [7:0] OP_INV_VA_VMID  = 8'h05;
  localparam logic [7:0] OP_SYNC         = 8'h10;

  // ---------------------------------------------------------------- queue error codes
  localparam logic [3:0] ERR_NONE        = 4'h0;
  localparam logic [3:0] ERR_ILLEGAL     = 4'h1;
  localparam logic [3:0] ERR_FETCH       = 4'h2;
  localparam logic [3:0] ERR_COMPLETION  = 4'h3;
  localparam logic [3:0] ERR_OVERFLOW    = 4'h4;

  // ---------------------------------------------------------------- invalidation predicate
  // vpn_mask bits that are set are ignored in the page compare.
  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue;
    logic                  use_vmid;
    logic                  use_asid;
    logic                  use_va;
    logic                  single;
    logic [15:0]           vmid;
    logic [15:0]           asid;
    logic [35:0]           vpn;
    logic [35:0]           vpn_mask;
  } predicate_t;

  // ---------------------------------------------------------------- decoded queue head
  typedef struct packed {
    logic       is_sync;
    logic [31:0] sync_data;
    predicate_t pred;
  } head_entry_t;

  // ---------------------------------------------------------------- queue context words
  typedef struct packed {
    logic [35:0] base;      // ring base, address bits 47:12
    logic [3:0]  size;      // log2 of the ring entries
    logic [5:0]  weight;
  } ctx_ring_t;

  typedef struct packed {
    logic [45:0] address;   // completion address, bits 47:2
  } ctx_completion_t;

endpackage
