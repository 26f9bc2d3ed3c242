// ============================================================================
// iqe_async_fifo.sv
// Gray-pointer asynchronous FIFO with reset-clearing handshake
// ============================================================================

module iqe_async_fifo #(
  parameter int WIDTH        = 8,
  parameter int ADDRESS_BITS = 1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  output logic             write_peer_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_peer_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH        = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // Write and read pointers differ in exactly their two top Gray bits when full.
  localparam logic [POINTER_BITS-1:0] FULL_MASK = POINTER_BITS'(3) << (ADDRESS_BITS - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    write_request;
  logic                    write_release;
  logic                    write_acknowledge;
  logic                    write_request_synced;
  logic                    write_acknowledge_synced;
  logic                    write_active;
  logic                    write_clear;
  logic                    write_push;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    read_request;
  logic                    read_release;
  logic                    read_acknowledge;
  logic                    read_request_synced;
  logic                    read_acknowledge_synced;
  logic                    read_active;
  logic                    read_clear;
  logic                    read_pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // ---------------------------------------------------------------- synchronizers
  iqe_sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  iqe_sync_cell u_read_request_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_request),
    .sync_out (read_request_synced)
  );

  iqe_sync_cell u_read_acknowledge_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_acknowledge),
    .sync_out (read_acknowledge_synced)
  );

  // ---------------------------------------------------------------- clear handshake
  // A reset raises the request and holds it, however short the reset, until the
  // read side has stopped and cleared its pointer. The pointer of this side is
  // cleared only then, so the read side never sees it jump while it is reading.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_request <= 1'b1;
      write_release <= 1'b0;
    end else if (write_request && read_acknowledge_synced) begin
      write_request <= 1'b0;
      write_release <= 1'b1;
    end else if (write_release && !read_acknowledge_synced) begin
      write_release <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_acknowledge <= 1'b0;
    end else begin
      write_acknowledge <= read_request_synced;
    end
  end

  assign write_peer_reset = read_request_synced || write_acknowledge;
  assign write_active     = !write_request && !write_release && !write_peer_reset;
  assign write_clear      = read_request_synced || (write_rst_n && write_request && read_acknowledge_synced);

  // ---------------------------------------------------------------- pointer and storage
  assign write_ready       = write_rst_n && write_active && (write_gray != (read_gray_synced ^ FULL_MASK));
  assign write_push        = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  // The pointers have no reset of their own. The handshake clears them.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // ---------------------------------------------------------------- synchronizers
  iqe_sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  iqe_sync_cell u_write_request_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_request),
    .sync_out (write_request_synced)
  );

  iqe_sync_cell u_write_acknowledge_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_acknowledge),
    .sync_out (write_acknowledge_synced)
  );

  // ---------------------------------------------------------------- clear handshake
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
      read_release <= 1'b0;
    end else if (read_request && write_acknowledge_synced) begin
      read_request <= 1'b0;
      read_release <= 1'b1;
    end else if (read_release && !write_acknowledge_synced) begin
      read_release <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_acknowledge <= 1'b0;
    end else begin
      read_acknowledge <= write_request_synced;
    end
  end

  assign read_peer_reset = write_request_synced || read_acknowledge;
  assign read_active     = !read_request && !read_release && !read_peer_reset;
  assign read_clear      = write_request_synced || (read_rst_n && read_request && write_acknowledge_synced);

  // ---------------------------------------------------------------- pointer and data
  assign read_valid       = read_rst_n && read_active && (read_gray != write_gray_synced);
  assign read_pop         = read_valid && read_ready;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // The word is read only while the synchronized write pointer shows it written.
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
