// ===========================================================================
// oc_ring_node.sv: register ring node on the ring clock
// ===========================================================================

module oc_ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [15:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [15:0] acknowledge_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_WAIT,
    STATE_CHECK,
    STATE_READY,
    STATE_SEND,
    STATE_TAIL
  } state_t;

  typedef enum logic [1:0] {
    MODE_FORWARD,
    MODE_TAKE,
    MODE_DROP
  } mode_t;

  state_t      state;
  mode_t       in_mode;
  logic        in_frame;
  logic [1:0]  in_count;
  logic [1:0]  out_count;
  logic        reply_response;
  logic [15:0] reply_data;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [15:0] request_wdata_q;
  logic        out_valid_q;
  logic [7:0]  out_data_q;

  // ------------------------------------------------------------------------
  // Input frames
  // ------------------------------------------------------------------------

  logic  frame_start;
  logic  for_node;
  logic  toggles_equal;
  logic  can_take;
  logic  forward_busy;
  logic  send_start;
  logic  sending;
  logic  reply_busy;
  mode_t start_mode;
  logic  take_start;
  logic  forward_byte;

  assign frame_start   = ring_in_valid && !in_frame;
  assign for_node      = !ring_in_data[7] && ring_in_data[5:0] == RING_NODE;
  assign toggles_equal = request_toggle_q == acknowledge_toggle;
  assign can_take      = state == STATE_IDLE && toggles_equal && !core_in_reset;

  // The reply starts after a forwarded frame with one idle cycle between.
  // A frame that starts from then until the idle cycle after the reply is
  // dropped, so frames on the ring stay apart.
  assign forward_busy  = ring_in_valid && in_frame && in_mode == MODE_FORWARD;
  assign send_start    = state == STATE_READY && !forward_busy && !out_valid_q;
  assign sending       = send_start || state == STATE_SEND;
  assign reply_busy    = sending || state == STATE_TAIL;

  always_comb begin
    if (reply_busy) begin
      start_mode = MODE_DROP;
    end else if (for_node && can_take) begin
      start_mode = MODE_TAKE;
    end else begin
      start_mode = MODE_FORWARD;
    end
  end

  assign take_start   = frame_start && start_mode == MODE_TAKE;
  assign forward_byte = frame_start ? start_mode == MODE_FORWARD : forward_busy;

  // After a ring reset the rest of a frame already under way is dropped.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      in_frame <= 1'b1;
      in_mode  <= MODE_DROP;
    end else begin
      in_frame <= ring_in_valid;
      if (frame_start) begin
        in_mode <= start_mode;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------

  logic capture_done;

  assign capture_done = state == STATE_CAPTURE && ring_in_valid && in_count == 2'd3;

  // A core reset can force the acknowledge toggle back to the request
  // toggle, so an acknowledge is checked against core_in_reset one cycle
  // later. Both views cross through two stages from one clk edge apart,
  // so core_in_reset lags by one ring cycle at most.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      state          <= STATE_IDLE;
      in_count       <= 2'd0;
      out_count      <= 2'd0;
      reply_response <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take_start) begin
            state    <= STATE_CAPTURE;
            in_count <= 2'd1;
          end
        end
        STATE_CAPTURE: begin
          in_count <= in_count + 2'd1;
          if (!ring_in_valid) begin
            state <= STATE_IDLE;
          end else if (capture_done && core_in_reset) begin
            state          <= STATE_READY;
            reply_response <= 1'b0;
          end else if (capture_done) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (core_in_reset) begin
            state          <= STATE_READY;
            reply_response <= 1'b0;
          end else if (toggles_equal) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state          <= STATE_READY;
          reply_response <= !core_in_reset;
        end
        STATE_READY: begin
          if (send_start) begin
            state     <= STATE_SEND;
            out_count <= 2'd1;
          end
        end
        STATE_SEND: begin
          out_count <= out_count + 2'd1;
          if (out_count == 2'd3) begin
            state <= STATE_TAIL;
          end
        end
        STATE_TAIL: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Request toggle
  always_ff @(posedge ring_clk) begin
    if (rst || core_in_reset) begin
      request_toggle_q <= 1'b0;
    end else if (capture_done) begin
      request_toggle_q <= !request_toggle_q;
    end
  end

  // Request fields
  always_ff @(posedge ring_clk) begin
    if (take_start) begin
      request_write_q <= ring_in_data[6];
    end
    if (state == STATE_CAPTURE && ring_in_valid && in_count == 2'd1) begin
      request_addr_q <= ring_in_data;
    end
    if (state == STATE_CAPTURE && ring_in_valid && in_count == 2'd2) begin
      request_wdata_q[7:0] <= ring_in_data;
    end
    if (capture_done) begin
      request_wdata_q[15:8] <= ring_in_data;
    end
  end

  assign request_toggle = request_toggle_q;
  assign request_write  = request_write_q;
  assign request_addr   = request_addr_q;
  assign request_wdata  = request_wdata_q;

  // Read data, taken once the synchronized acknowledge has arrived
  always_ff @(posedge ring_clk) begin
    if (state == STATE_WAIT && toggles_equal) begin
      reply_data <= acknowledge_rdata;
    end
  end

  // ------------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------------

  logic [7:0] reply_byte;

  // A refused access returns the request frame unchanged.
  always_comb begin
    case (out_count)
      2'd0:    reply_byte = {reply_response, request_write_q, RING_NODE};
      2'd1:    reply_byte = request_addr_q;
      2'd2:    reply_byte = reply_response ? reply_data[7:0] : request_wdata_q[7:0];
      default: reply_byte = reply_response ? reply_data[15:8] : request_wdata_q[15:8];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= sending || forward_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (sending) begin
      out_data_q <= reply_byte;
    end else if (forward_byte) begin
      out_data_q <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
