// ===========================================================================
// oc_ring_bridge.sv: core clock side of the ring register access
// ===========================================================================

module oc_ring_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_reset,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [15:0] request_wdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic [15:0] access_rdata,
  output logic        acknowledge_toggle,
  output logic [15:0] acknowledge_rdata
);

  logic        handshake_reset;
  logic        request_seen;
  logic        request_start;
  logic        access_valid_q;
  logic        capture;
  logic        acknowledge_toggle_q;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [15:0] access_wdata_q;
  logic [15:0] acknowledge_rdata_q;

  // Either reset drops the handshake and leaves both toggles at 0.
  assign handshake_reset = rst || ring_in_reset;
  assign request_start   = request_toggle != request_seen && !handshake_reset;

  // Handshake
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      request_seen         <= 1'b0;
      access_valid_q       <= 1'b0;
      capture              <= 1'b0;
      acknowledge_toggle_q <= 1'b0;
    end else begin
      access_valid_q <= request_start;
      capture        <= access_valid_q;
      if (request_start) begin
        request_seen <= request_toggle;
      end
      if (capture) begin
        acknowledge_toggle_q <= request_seen;
      end
    end
  end

  // Request fields, held in the ring clock domain, are sampled only in the
  // cycle in which the synchronized toggle is seen to change.
  always_ff @(posedge clk) begin
    if (request_start) begin
      access_write_q <= request_write;
      access_addr_q  <= request_addr;
      access_wdata_q <= request_wdata;
    end
  end

  // Read data, registered by the configuration in the access cycle
  always_ff @(posedge clk) begin
    if (capture) begin
      acknowledge_rdata_q <= access_rdata;
    end
  end

  assign access_valid       = access_valid_q;
  assign access_write       = access_write_q;
  assign access_addr        = access_addr_q;
  assign access_wdata       = access_wdata_q;
  assign acknowledge_toggle = acknowledge_toggle_q;
  assign acknowledge_rdata  = acknowledge_rdata_q;

endmodule
