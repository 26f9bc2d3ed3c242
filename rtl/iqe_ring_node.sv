// ============================================================================
// iqe_ring_node.sv
// Configuration ring node and register crossing
// ============================================================================

module iqe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [9:0]  reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  output logic        reg_rsp_ready,
  input  logic        reg_rsp_error,
  input  logic [31:0] reg_rsp_rdata
);

  // ---------------------------------------------------------------- packet types
  localparam logic [1:0] TYPE_READ_REQUEST  = 2'd0;
  localparam logic [1:0] TYPE_WRITE_REQUEST = 2'd1;
  localparam logic [1:0] TYPE_READ_RESPONSE = 2'd2;

  localparam int BYPASS_DEPTH  = 4;
  localparam int REQUEST_BITS  = 1 + 10 + 32;
  localparam int RESPONSE_BITS = 1 + 32;

  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_PASS,
    RECORD_WAIT,
    RECORD_RESPOND
  } record_state_t;

  // ---------------------------------------------------------------- framing
  logic       packet_active;
  logic       packet_mine;
  logic       packet_long;
  logic       packet_capture;
  logic [1:0] flit_index;
  logic       header_flit;
  logic       header_mine;
  logic       header_long;
  logic       header_request;
  logic [1:0] header_type;
  logic       body_flit;
  logic       last_flit;
  logic       forward_flit;
  logic       forward_continues;

  // ---------------------------------------------------------------- request record
  record_state_t record_state;
  logic          record_idle;
  logic          request_complete;
  logic [3:0]    request_source;
  logic          request_write;
  logic [9:0]    request_address;
  logic [31:0]   request_data;
  logic          response_error;
  logic          core_clearing;
  logic          record_waiting;
  logic          record_held;

  // ---------------------------------------------------------------- response insertion
  logic        send_active;
  logic [1:0]  send_index;
  logic        send_start;
  logic        send_last;
  logic        sending;
  logic [15:0] response_flit;

  // ---------------------------------------------------------------- bypass buffer
  logic [15:0]             buffer_storage [BYPASS_DEPTH];
  logic [BYPASS_DEPTH-1:0] buffer_clock;
  logic [1:0]              buffer_write_index;
  logic [1:0]              buffer_read_index;
  logic [2:0]              buffer_count;
  logic                    buffer_empty;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic                    forward_direct;

  // ---------------------------------------------------------------- crossing
  logic                     request_write_peer_reset;
  logic                     request_write_valid;
  logic                     request_write_ready;
  logic                     request_push;
  logic                     request_read_peer_reset;
  logic                     request_read_valid;
  logic                     request_read_ready;
  logic [REQUEST_BITS-1:0]  request_read_data;
  logic                     response_write_peer_reset;
  logic                     response_write_valid;
  logic                     response_write_ready;
  logic                     response_read_peer_reset;
  logic                     response_read_valid;
  logic                     response_read_ready;
  logic [RESPONSE_BITS-1:0] response_read_data;
  logic                     response_pop;
  logic                     core_busy;
  logic                     core_orphan;
  logic                     core_peer_reset;

  // ==========================================================================
  // Framing
  // ==========================================================================

  assign header_type       = ring_in_data[7:6];
  assign header_flit       = ring_in_valid && !packet_active;
  assign header_mine       = ring_in_data[15:12] == ring_node_id;
  assign header_long       = (header_type == TYPE_WRITE_REQUEST) || (header_type == TYPE_READ_RESPONSE);
  assign header_request    = (header_type == TYPE_READ_REQUEST) || (header_type == TYPE_WRITE_REQUEST);
  assign body_flit         = ring_in_valid && packet_active;
  assign last_flit         = body_flit && (flit_index == (packet_long ? 2'd3 : 2'd1));
  assign forward_flit      = packet_active ? (body_flit && !packet_mine) : (header_flit && !header_mine);
  assign forward_continues = body_flit && !packet_mine;

  // A gap inside a packet ends it, so the next flit is taken as a header.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_active <= 1'b0;
    end else if (header_flit) begin
      packet_active <= 1'b1;
    end else if (!ring_in_valid || last_flit) begin
      packet_active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_mine    <= 1'b0;
      packet_long    <= 1'b0;
      packet_capture <= 1'b0;
      flit_index     <= 2'd0;
    end else if (header_flit) begin
      packet_mine    <= header_mine;
      packet_long    <= header_long;
      packet_capture <= header_mine && header_request && record_idle;
      flit_index     <= 2'd1;
    end else if (body_flit) begin
      flit_index     <= flit_index + 2'd1;
    end
  end

  // ==========================================================================
  // Request record
  // ==========================================================================

  // A request taken off while another is outstanding is not captured and is
  // never answered.
  assign record_idle      = record_state == RECORD_IDLE;
  assign record_waiting   = (record_state == RECORD_PASS) || (record_state == RECORD_WAIT);
  assign record_held      = (record_state == RECORD_RESPOND) && !sending;
  assign request_complete = packet_capture && last_flit;
  assign core_clearing    = request_write_peer_reset || response_read_peer_reset;
  assign response_pop     = response_read_valid && response_read_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      record_state <= RECORD_IDLE;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          if (request_complete) begin
            record_state <= core_clearing ? RECORD_RESPOND : RECORD_PASS;
          end
        end
        RECORD_PASS: begin
          if (core_clearing) begin
            record_state <= RECORD_RESPOND;
          end else if (request_push) begin
            record_state <= RECORD_WAIT;
          end
        end
        RECORD_WAIT: begin
          if (core_clearing || response_pop) begin
            record_state <= RECORD_RESPOND;
          end
        end
        default: begin
          if (send_last) begin
            record_state <= RECORD_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- header and address
  always_ff @(posedge ring_clk) begin
    if (header_flit && header_mine && record_idle) begin
      request_source <= ring_in_data[11:8];
      request_write  <= header_type[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (packet_capture && body_flit && flit_index == 2'd1) begin
      request_address <= ring_in_data[9:0];
    end
  end

  // ---------------------------------------------------------------- data and error
  // The data register carries the write data to the core and then the read
  // data back. A core reset turns every answer not yet started into ERROR
  // with data 0, even one that the core has already given.
  always_ff @(posedge ring_clk) begin
    if ((record_waiting || record_held) && core_clearing) begin
      response_error <= 1'b1;
      request_data   <= '0;
    end else if (record_idle && request_complete && core_clearing) begin
      response_error <= 1'b1;
      request_data   <= '0;
    end else if (response_pop) begin
      response_error <= response_read_data[32];
      request_data   <= response_read_data[31:0];
    end else if (packet_capture && body_flit && flit_index == 2'd2) begin
      request_data[15:0] <= ring_in_data;
    end else if (packet_capture && body_flit && flit_index == 2'd3) begin
      request_data[31:16] <= ring_in_data;
    end
  end

  // ==========================================================================
  // Response insertion
  // ==========================================================================

  // The response starts only between packets and with the bypass buffer
  // empty, so a forwarded packet is delayed but never split.
  assign send_start = (record_state == RECORD_RESPOND) && !send_active && buffer_empty && !forward_continues;
  assign send_last  = send_active && (send_index == (request_write ? 2'd1 : 2'd3));
  assign sending    = send_start || send_active;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_active <= 1'b0;
      send_index  <= 2'd0;
    end else if (send_start) begin
      send_active <= 1'b1;
      send_index  <= 2'd1;
    end else if (send_last) begin
      send_active <= 1'b0;
      send_index  <= 2'd0;
    end else if (send_active) begin
      send_index  <= send_index + 2'd1;
    end
  end

  always_comb begin
    case (send_index)
      2'd0:    response_flit = {request_source, ring_node_id, 1'b1, request_write, response_error, 5'd0};
      2'd1:    response_flit = {6'd0, request_address};
      2'd2:    response_flit = request_data[15:0];
      default: response_flit = request_data[31:16];
    endcase
  end

  // ==========================================================================
  // Bypass buffer
  // ==========================================================================

  // The buffer fills only while a response is sent. It then passes flits
  // with a fixed delay and shrinks by one in each cycle with no forwarded flit.
  assign buffer_empty   = buffer_count == 3'd0;
  assign buffer_pop     = !sending && !buffer_empty;
  assign buffer_push    = forward_flit && (sending || !buffer_empty);
  assign forward_direct = forward_flit && !sending && buffer_empty;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      buffer_write_index <= 2'd0;
      buffer_read_index  <= 2'd0;
      buffer_count       <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_write_index <= buffer_write_index + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_index <= buffer_read_index + 2'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count <= buffer_count - 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < BYPASS_DEPTH; entry++) begin : g_buffer
    iqe_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (buffer_push && buffer_write_index == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clock[entry])
    );

    logic [15:0] entry_data;

    always_ff @(posedge buffer_clock[entry]) begin
      entry_data <= ring_in_data;
    end

    assign buffer_storage[entry] = entry_data;
  end

  // ---------------------------------------------------------------- ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= sending || buffer_pop || forward_direct;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (sending) begin
      ring_out_data <= response_flit;
    end else if (buffer_pop) begin
      ring_out_data <= buffer_storage[buffer_read_index];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  assign request_write_valid = (record_state == RECORD_PASS) && !core_clearing;
  assign request_push        = request_write_valid && request_write_ready;
  assign response_read_ready = (record_state == RECORD_WAIT) && !core_clearing;

  iqe_async_fifo #(
    .WIDTH            (REQUEST_BITS),
    .ADDRESS_BITS     (1)
  ) u_request_fifo (
    .write_clk        (ring_clk),
    .write_rst_n      (ring_rst_n),
    .write_peer_reset (request_write_peer_reset),
    .write_valid      (request_write_valid),
    .write_ready      (request_write_ready),
    .write_data       ({request_write, request_address, request_data}),
    .read_clk         (clk),
    .read_rst_n       (rst_n),
    .read_peer_reset  (request_read_peer_reset),
    .read_valid       (request_read_valid),
    .read_ready       (request_read_ready),
    .read_data        (request_read_data)
  );

  iqe_async_fifo #(
    .WIDTH            (RESPONSE_BITS),
    .ADDRESS_BITS     (1)
  ) u_response_fifo (
    .write_clk        (clk),
    .write_rst_n      (rst_n),
    .write_peer_reset (response_write_peer_reset),
    .write_valid      (response_write_valid),
    .write_ready      (response_write_ready),
    .write_data       ({reg_rsp_error, reg_rsp_rdata}),
    .read_clk         (ring_clk),
    .read_rst_n       (ring_rst_n),
    .read_peer_reset  (response_read_peer_reset),
    .read_valid       (response_read_valid),
    .read_ready       (response_read_ready),
    .read_data        (response_read_data)
  );

  // ---------------------------------------------------------------- core side
  // One request at a time is passed to the registers. A request whose ring
  // side was reset while the core held it is an orphan, and its response is
  // taken and dropped once the crossing is clear again, before the next
  // request is passed.
  assign reg_req_valid        = request_read_valid && !core_busy;
  assign request_read_ready   = reg_req_ready && !core_busy;
  assign reg_req_write        = request_read_data[42];
  assign reg_req_addr         = request_read_data[41:32];
  assign reg_req_wdata        = request_read_data[31:0];

  assign core_peer_reset      = request_read_peer_reset || response_write_peer_reset;
  assign response_write_valid = reg_rsp_valid && !core_orphan;
  assign reg_rsp_ready        = response_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else if (reg_req_valid && reg_req_ready) begin
      core_busy <= 1'b1;
    end else if (reg_rsp_valid && reg_rsp_ready) begin
      core_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_orphan <= 1'b0;
    end else if (reg_rsp_valid && reg_rsp_ready) begin
      core_orphan <= 1'b0;
    end else if (core_busy && core_peer_reset) begin
      core_orphan <= 1'b1;
    end
  end

endmodule
