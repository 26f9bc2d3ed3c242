// ============================================================================
// iqe_top.sv
// Invalidation-queue engine, top level
// ============================================================================

module iqe_top
  import iqe_pkg::*;
#(
  parameter int NUM_SLOTS = 6
) (
  // ---------------------------------------------------------------- core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // ---------------------------------------------------------------- scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // ---------------------------------------------------------------- AXI4 read address
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [AXI_ADDR_BITS-1:0] axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  output logic                     axi_arlock,
  output logic [3:0]               axi_arcache,
  output logic [2:0]               axi_arprot,
  output logic [3:0]               axi_arqos,

  // ---------------------------------------------------------------- AXI4 read data
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // ---------------------------------------------------------------- AXI4 write address
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [AXI_ID_BITS-1:0]   axi_awid,
  output logic [AXI_ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic                     axi_awlock,
  output logic [3:0]               axi_awcache,
  output logic [2:0]               axi_awprot,
  output logic [3:0]               axi_awqos,

  // ---------------------------------------------------------------- AXI4 write data
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [AXI_DATA_BITS-1:0] axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0] axi_wstrb,
  output logic                     axi_wlast,

  // ---------------------------------------------------------------- AXI4 write response
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [AXI_ID_BITS-1:0]   axi_bid,
  input  logic [1:0]               axi_bresp,

  // ---------------------------------------------------------------- translation pipeline lookup
  input  logic                     xlt_req_valid,
  output logic                     xlt_req_ready,
  input  logic [15:0]              xlt_req_vmid,
  input  logic [15:0]              xlt_req_asid,
  input  logic [35:0]              xlt_req_vpn,

  output logic                     xlt_rsp_valid,
  output logic                     xlt_rsp_tc_hit,
  output logic [2:0]               xlt_rsp_tc_way,
  output logic                     xlt_rsp_wc_hit,
  output logic [1:0]               xlt_rsp_wc_way,
  output logic [GEN_BITS-1:0]      xlt_rsp_gen,

  // ---------------------------------------------------------------- translation pipeline fill
  input  logic                     xlt_fill_valid,
  output logic                     xlt_fill_ready,
  input  logic                     xlt_fill_target,
  input  logic [7:0]               xlt_fill_set,
  input  logic [2:0]               xlt_fill_way,
  input  logic [15:0]              xlt_fill_vmid,
  input  logic [15:0]              xlt_fill_asid,
  input  logic [35:0]              xlt_fill_vpn,
  input  logic [GEN_BITS-1:0]      xlt_fill_gen,

  // ---------------------------------------------------------------- configuration ring
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [3:0]               ring_node_id,
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data
);

  // ---------------------------------------------------------------- register requests across the crossing
  logic                   reg_req_valid;
  logic                   reg_req_ready;
  logic                   reg_req_write;
  logic [9:0]             reg_req_addr;
  logic [31:0]            reg_req_wdata;
  logic                   reg_rsp_valid;
  logic                   reg_rsp_ready;
  logic                   reg_rsp_error;
  logic [31:0]            reg_rsp_rdata;

  // ---------------------------------------------------------------- queue state
  logic [NUM_QUEUES-1:0]            queue_run;
  logic [NUM_QUEUES*COUNT_BITS-1:0] queue_tail;
  logic [NUM_QUEUES*COUNT_BITS-1:0] queue_head;
  logic                             head_advance_valid;
  logic [QUEUE_BITS-1:0]            head_advance_queue;
  logic                             fetch_error_valid;
  logic [QUEUE_BITS-1:0]            fetch_error_queue;
  logic [3:0]                       fetch_error_code;
  logic                             decode_error_valid;
  logic [QUEUE_BITS-1:0]            decode_error_queue;
  logic                             cmpl_error_valid;
  logic [QUEUE_BITS-1:0]            cmpl_error_queue;

  // ---------------------------------------------------------------- queue context ports
  logic                   regs_ctx_req_valid;
  logic                   regs_ctx_req_ready;
  logic                   regs_ctx_req_write;
  logic [4:0]             regs_ctx_req_addr;
  logic [45:0]            regs_ctx_req_wdata;
  logic                   regs_ctx_rsp_valid;
  logic [45:0]            regs_ctx_rsp_rdata;

  logic                   fetch_ctx_req_valid;
  logic                   fetch_ctx_req_ready;
  logic [QUEUE_BITS-1:0]  fetch_ctx_req_queue;
  logic                   fetch_ctx_rsp_valid;
  ctx_ring_t              fetch_ctx_rsp_data;

  logic                   cmpl_ctx_req_valid;
  logic                   cmpl_ctx_req_ready;
  logic [QUEUE_BITS-1:0]  cmpl_ctx_req_queue;
  logic                   cmpl_ctx_rsp_valid;
  ctx_completion_t        cmpl_ctx_rsp_data;

  // ---------------------------------------------------------------- prefetch buffer
  logic                   buffer_write_claim;
  logic                   buffer_write_valid;
  logic [QUEUE_BITS-1:0]  buffer_write_queue;
  logic [2:0]             buffer_write_index;
  logic [127:0]           buffer_write_data;
  logic                   buffer_read_valid;
  logic [QUEUE_BITS-1:0]  buffer_read_queue;
  logic [127:0]           buffer_read_data;
  logic [NUM_QUEUES*4-1:0] buffer_count;

  // ---------------------------------------------------------------- queue heads
  logic [NUM_QUEUES-1:0]  head_valid;
  head_entry_t            head_entry [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]  head_free;
  logic [NUM_QUEUES-1:0]  head_illegal;
  logic [NUM_QUEUES-1:0]  head_leaf;

  // ---------------------------------------------------------------- grant and steering
  logic                   grant_valid;
  logic [QUEUE_BITS-1:0]  grant_queue;
  logic                   grant_stage_valid;
  logic [QUEUE_BITS-1:0]  grant_stage_queue;
  logic                   grant_stage_sync;
  logic                   grant_stage_illegal;
  logic [NUM_SLOTS-1:0]   slot_busy;
  logic [NUM_SLOTS-1:0]   slot_write;
  predicate_t             slot_write_pred;
  logic                   slot_write_leaf;
  logic [NUM_QUEUES-1:0]  queue_active;

  // ---------------------------------------------------------------- sync and completion
  logic                   sync_valid;
  logic                   sync_ready;
  logic [QUEUE_BITS-1:0]  sync_queue;
  logic [31:0]            sync_data;
  logic [NUM_QUEUES-1:0]  sync_slot_held;

  // ---------------------------------------------------------------- tag side status
  logic                   tag_clear_done;

  // ---------------------------------------------------------------- scan outputs
  // The chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

  // ============================================================================
  // Ring side (ring_clk) and crossing
  // ============================================================================

  iqe_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req_valid  (reg_req_valid),
    .reg_req_ready  (reg_req_ready),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_ready  (reg_rsp_ready),
    .reg_rsp_error  (reg_rsp_error),
    .reg_rsp_rdata  (reg_rsp_rdata)
  );

  // ============================================================================
  // Registers (clk)
  // ============================================================================

  iqe_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reg_req_valid      (reg_req_valid),
    .reg_req_ready      (reg_req_ready),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_ready      (reg_rsp_ready),
    .reg_rsp_error      (reg_rsp_error),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .ctx_req_valid      (regs_ctx_req_valid),
    .ctx_req_ready      (regs_ctx_req_ready),
    .ctx_req_write      (regs_ctx_req_write),
    .ctx_req_addr       (regs_ctx_req_addr),
    .ctx_req_wdata      (regs_ctx_req_wdata),
    .ctx_rsp_valid      (regs_ctx_rsp_valid),
    .ctx_rsp_rdata      (regs_ctx_rsp_rdata),
    .queue_run          (queue_run),
    .queue_tail         (queue_tail),
    .queue_head         (queue_head),
    .head_advance_valid (head_advance_valid),
    .head_advance_queue (head_advance_queue),
    .fetch_error_valid  (fetch_error_valid),
    .fetch_error_queue  (fetch_error_queue),
    .fetch_error_code   (fetch_error_code),
    .decode_error_valid (decode_error_valid),
    .decode_error_queue (decode_error_queue),
    .cmpl_error_valid   (cmpl_error_valid),
    .cmpl_error_queue   (cmpl_error_queue),
    .slot_busy          (slot_busy),
    .tag_clear_done     (tag_clear_done)
  );

  // ============================================================================
  // Queue context
  // ============================================================================

  iqe_qctx u_qctx (
    .clk                (clk),
    .rst_n              (rst_n),
    .regs_req_valid     (regs_ctx_req_valid),
    .regs_req_ready     (regs_ctx_req_ready),
    .regs_req_write     (regs_ctx_req_write),
    .regs_req_addr      (regs_ctx_req_addr),
    .regs_req_wdata     (regs_ctx_req_wdata),
    .regs_rsp_valid     (regs_ctx_rsp_valid),
    .regs_rsp_rdata     (regs_ctx_rsp_rdata),
    .fetch_req_valid    (fetch_ctx_req_valid),
    .fetch_req_ready    (fetch_ctx_req_ready),
    .fetch_req_queue    (fetch_ctx_req_queue),
    .fetch_rsp_valid    (fetch_ctx_rsp_valid),
    .fetch_rsp_data     (fetch_ctx_rsp_data),
    .cmpl_req_valid     (cmpl_ctx_req_valid),
    .cmpl_req_ready     (cmpl_ctx_req_ready),
    .cmpl_req_queue     (cmpl_ctx_req_queue),
    .cmpl_rsp_valid     (cmpl_ctx_rsp_valid),
    .cmpl_rsp_data      (cmpl_ctx_rsp_data)
  );

  // ============================================================================
  // Fetch and prefetch buffer
  // ============================================================================

  iqe_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .queue_run          (queue_run),
    .queue_tail         (queue_tail),
    .queue_head         (queue_head),
    .buffer_count       (buffer_count),
    .ctx_req_valid      (fetch_ctx_req_valid),
    .ctx_req_ready      (fetch_ctx_req_ready),
    .ctx_req_queue      (fetch_ctx_req_queue),
    .ctx_rsp_valid      (fetch_ctx_rsp_valid),
    .ctx_rsp_data       (fetch_ctx_rsp_data),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arlock         (axi_arlock),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arqos          (axi_arqos),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .buffer_write_claim (buffer_write_claim),
    .buffer_write_valid (buffer_write_valid),
    .buffer_write_queue (buffer_write_queue),
    .buffer_write_index (buffer_write_index),
    .buffer_write_data  (buffer_write_data),
    .error_valid        (fetch_error_valid),
    .error_queue        (fetch_error_queue),
    .error_code         (fetch_error_code)
  );

  iqe_prefetch u_prefetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .queue_run          (queue_run),
    .queue_head         (queue_head),
    .write_claim        (buffer_write_claim),
    .write_valid        (buffer_write_valid),
    .write_queue        (buffer_write_queue),
    .write_index        (buffer_write_index),
    .write_data         (buffer_write_data),
    .buffer_count       (buffer_count),
    .head_free          (head_free),
    .read_valid         (buffer_read_valid),
    .read_queue         (buffer_read_queue),
    .read_data          (buffer_read_data)
  );

  // ============================================================================
  // Decoder and queue heads
  // ============================================================================

  iqe_decode u_decode (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .queue_run          (queue_run),
    .read_valid         (buffer_read_valid),
    .read_queue         (buffer_read_queue),
    .read_data          (buffer_read_data),
    .head_free          (head_free),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .head_illegal       (head_illegal),
    .head_leaf          (head_leaf),
    .grant_valid        (grant_valid),
    .grant_queue        (grant_queue)
  );

  // ============================================================================
  // Ordering crossbar
  // ============================================================================

  iqe_head_arb #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_head_arb (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .head_illegal       (head_illegal),
    .slot_busy          (slot_busy),
    .slot_held          (sync_slot_held),
    .queue_active       (queue_active),
    .sync_ready         (sync_ready),
    .grant_valid        (grant_valid),
    .grant_queue        (grant_queue),
    .stage_valid        (grant_stage_valid),
    .stage_queue        (grant_stage_queue),
    .stage_sync         (grant_stage_sync),
    .stage_illegal      (grant_stage_illegal)
  );

  iqe_order_xbar #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_order_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .stage_valid        (grant_stage_valid),
    .stage_queue        (grant_stage_queue),
    .stage_sync         (grant_stage_sync),
    .stage_illegal      (grant_stage_illegal),
    .head_entry         (head_entry),
    .head_leaf          (head_leaf),
    .slot_busy          (slot_busy),
    .slot_write         (slot_write),
    .slot_write_pred    (slot_write_pred),
    .slot_write_leaf    (slot_write_leaf),
    .slot_held          (sync_slot_held),
    .sync_valid         (sync_valid),
    .sync_queue         (sync_queue),
    .sync_data          (sync_data),
    .head_advance_valid (head_advance_valid),
    .head_advance_queue (head_advance_queue),
    .error_valid        (decode_error_valid),
    .error_queue        (decode_error_queue)
  );

  // ============================================================================
  // Predicate slots and match array
  // ============================================================================

  iqe_match #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_match (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_write         (slot_write),
    .slot_write_pred    (slot_write_pred),
    .slot_write_leaf    (slot_write_leaf),
    .slot_busy          (slot_busy),
    .queue_active       (queue_active),
    .tag_clear_done     (tag_clear_done),
    .xlt_req_valid      (xlt_req_valid),
    .xlt_req_ready      (xlt_req_ready),
    .xlt_req_vmid       (xlt_req_vmid),
    .xlt_req_asid       (xlt_req_asid),
    .xlt_req_vpn        (xlt_req_vpn),
    .xlt_rsp_valid      (xlt_rsp_valid),
    .xlt_rsp_tc_hit     (xlt_rsp_tc_hit),
    .xlt_rsp_tc_way     (xlt_rsp_tc_way),
    .xlt_rsp_wc_hit     (xlt_rsp_wc_hit),
    .xlt_rsp_wc_way     (xlt_rsp_wc_way),
    .xlt_rsp_gen        (xlt_rsp_gen),
    .xlt_fill_valid     (xlt_fill_valid),
    .xlt_fill_ready     (xlt_fill_ready),
    .xlt_fill_target    (xlt_fill_target),
    .xlt_fill_set       (xlt_fill_set),
    .xlt_fill_way       (xlt_fill_way),
    .xlt_fill_vmid      (xlt_fill_vmid),
    .xlt_fill_asid      (xlt_fill_asid),
    .xlt_fill_vpn       (xlt_fill_vpn),
    .xlt_fill_gen       (xlt_fill_gen)
  );

  // ============================================================================
  // Sync retirement and completion write
  // ============================================================================

  iqe_completion u_completion (
    .clk                (clk),
    .rst_n              (rst_n),
    .sync_valid         (sync_valid),
    .sync_ready         (sync_ready),
    .sync_queue         (sync_queue),
    .sync_data          (sync_data),
    .ctx_req_valid      (cmpl_ctx_req_valid),
    .ctx_req_ready      (cmpl_ctx_req_ready),
    .ctx_req_queue      (cmpl_ctx_req_queue),
    .ctx_rsp_valid      (cmpl_ctx_rsp_valid),
    .ctx_rsp_data       (cmpl_ctx_rsp_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awlock         (axi_awlock),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awqos          (axi_awqos),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .error_valid        (cmpl_error_valid),
    .error_queue        (cmpl_error_queue)
  );

endmodule
