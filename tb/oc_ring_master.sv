// ===========================================================================
// oc_ring_master.sv: register ring master and ring output monitor
// ===========================================================================

`timescale 1ns/1ps

module oc_ring_master
  import oc_bench_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int  LOG         = 256;
  localparam real RING_DRIVE  = 0.100;
  localparam real RING_NOISE  = 0.050;

  int          ring_cycle;
  logic [15:0] reset_history;
  logic        sure_reset;
  logic        armed;
  int          busy;
  int          driving;
  int          errors;
  int          responses;
  int          returned;
  int          forwarded;

  // Bytes seen on ring_out
  int          seen_cycle [LOG];
  logic [7:0]  seen_byte  [LOG];
  int          seen_head;
  int          seen_tail;
  int          run_length;
  int          last_reset_cycle;

  initial begin
    ring_cycle       = 0;
    reset_history    = '1;
    armed            = 1'b0;
    busy             = 0;
    driving          = 0;
    errors           = 0;
    responses        = 0;
    returned         = 0;
    forwarded        = 0;
    seen_head        = 0;
    seen_tail        = 0;
    run_length       = 0;
    last_reset_cycle = -1000;
    for (int i = 0; i < LOG; i++) begin
      seen_cycle[i] = 0;
      seen_byte[i]  = '0;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR [ring cycle %0d] %s", ring_cycle, message);
  endtask

  // Reset tracking, as for the core
  always @(posedge ring_clk) begin
    ring_cycle    <= ring_cycle + 1;
    reset_history <= {reset_history[14:0], ring_rst_n};
  end

  assign sure_reset = (reset_history[3:0] == 4'b0);

  function automatic logic reset_near();
    return reset_history[9:0] != 10'h3FF || !ring_rst_n;
  endfunction

  // Noise on the data byte between frames
  always @(posedge ring_clk) begin
    #(RING_NOISE);
    if (driving == 0) ring_in_data = 8'($urandom());
  end

  // Monitor of ring_out
  always @(negedge ring_clk) begin
    if (sure_reset) armed = 1'b1;
    if (reset_near()) last_reset_cycle = ring_cycle;
    if (armed) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (sure_reset && ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
      if (ring_out_valid === 1'b1) begin
        if (busy == 0) fail($sformatf("unexpected byte %h on ring_out", ring_out_data));
        seen_cycle[seen_tail % LOG] = ring_cycle;
        seen_byte[seen_tail % LOG]  = ring_out_data;
        seen_tail++;
        run_length++;
        if (run_length > 4) fail("more than four consecutive bytes on ring_out");
      end else begin
        if (run_length != 0 && run_length != 4 && ring_cycle - last_reset_cycle > 2)
          fail($sformatf("frame of %0d bytes on ring_out", run_length));
        run_length = 0;
      end
    end
  end

  // Frames
  task automatic send_frame(input logic [7:0] header, input logic [7:0] address,
                            input logic [15:0] data, output int start);
    @(posedge ring_clk);
    #(RING_DRIVE);
    driving++;
    start = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_data  = address;
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_data  = data[7:0];
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_data  = data[15:8];
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom());
    driving--;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic void clear_seen();
    seen_head = seen_tail;
  endfunction

  // Wait for a frame of four bytes, or what arrives before the time-out
  task automatic collect(input int timeout, output logic [31:0] frame, output int first, output int got);
    int waited;
    waited = 0;
    got    = 0;
    first  = -1;
    frame  = '0;
    while (seen_tail - seen_head < 4 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (2) @(posedge ring_clk);
    while (seen_head != seen_tail && got < 4) begin
      if (got == 0) first = seen_cycle[seen_head % LOG];
      else if (seen_cycle[seen_head % LOG] != first + got)
        fail("ring_out frame bytes are not on consecutive cycles");
      frame[got*8 +: 8] = seen_byte[seen_head % LOG];
      seen_head++;
      got++;
    end
  endtask

  // One access: a request sent, and the frame that comes back
  task automatic access(input logic write, input logic [5:0] node, input logic [7:0] address,
                        input logic [15:0] data, output int kind, output logic [15:0] value);
    logic [7:0] header;
    logic [31:0] frame;
    int         start, first, got;
    busy++;
    header = {1'b0, write, node};
    send_frame(header, address, data, start);
    collect(60, frame, first, got);
    value = {frame[31:24], frame[23:16]};
    if (got == 0) begin
      kind = KIND_NONE;
    end else if (got < 4) begin
      kind = KIND_PARTIAL;
    end else if (frame[7:0] == header && frame[15:8] == address && {frame[31:24], frame[23:16]} == data &&
                 first == start + 1) begin
      kind = KIND_RETURNED;
      returned++;
    end else if (frame[7:0] == header && frame[15:8] == address && {frame[31:24], frame[23:16]} == data) begin
      kind = KIND_LATE;
    end else if (frame[7:0] == (header | 8'h80) && frame[15:8] == address) begin
      kind = KIND_RESPONSE;
      responses++;
    end else begin
      kind = KIND_OTHER;
    end
    busy--;
  endtask

  // A frame that the node must pass on unchanged, one cycle a byte
  task automatic forward(input logic [7:0] header, input logic [7:0] address, input logic [15:0] data);
    logic [31:0] frame;
    int         start, first, got;
    busy++;
    send_frame(header, address, data, start);
    collect(8, frame, first, got);
    if (got != 4 || first != start + 1 || frame[7:0] != header || frame[15:8] != address ||
        {frame[31:24], frame[23:16]} != data)
      fail($sformatf("frame %h %h %h%h not forwarded unchanged: %0d bytes, %h %h %h%h, %0d cycles late",
                     header, address, data[15:8], data[7:0], got, frame[7:0], frame[15:8], frame[31:24], frame[23:16],
                     first - start));
    else
      forwarded++;
    busy--;
  endtask

endmodule
