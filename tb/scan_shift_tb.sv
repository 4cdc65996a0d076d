// ===========================================================================
// scan_shift_tb.sv: shift test of every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Generated from the stitch report: CHAINS, CHAIN_LENGTH, CHAIN_CLOCK
  `include "scan_lengths.svh"

  localparam real PERIOD = 10.0;
  localparam int  WINDOW = 128;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + WINDOW;

  // =========================================================================
  // Design in shift mode
  // =========================================================================

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) ring_clk = !ring_clk;

  malmesbury_oc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .issue_valid    (1'b0),
    .issue_ready    (),
    .issue_op       ('0),
    .fpd_valid      (),
    .fpd_ctl        (),
    .fpd_a          (),
    .fpd_b          (),
    .fpd_c          (),
    .sfd_valid      (),
    .sfd_ready      (1'b0),
    .sfd_ctl        (),
    .sfd_a          (),
    .fpw_valid      (1'b0),
    .fpw_reg        ('0),
    .fpw_data       ('0),
    .sfw_valid      (1'b0),
    .sfw_ready      (),
    .sfw_reg        ('0),
    .sfw_data       ('0),
    .l1_in_valid    (1'b0),
    .l1_in_data     ('0),
    .l1_out_valid   (),
    .l1_out_data    (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Shift
  // =========================================================================
  // Inputs change and outputs are read at the falling edge, half a period
  // away from the rising edge that shifts both domains.

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  initial begin
    logic [15:0] lfsr [CHAINS];
    foreach (lfsr[chain]) lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
      end
    end
    check_chains();
    $finish;
  end

  // =========================================================================
  // Checks
  // =========================================================================
  // Every SDFH stage returns its input through QN, so a chain of length L
  // delivers the pattern inverted when L is odd.

  function automatic bit shifted_by(int chain, int delay, logic invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) return 0;
    end
    return 1;
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = CHAIN_LENGTH[chain];
      logic invert = length[0];
      if (shifted_by(chain, length, invert)) begin
        $display("chain %2d  %s  length %4d  %s  pass", chain, CHAIN_CLOCK[chain], length,
                 invert ? "inverted" : "direct  ");
        continue;
      end
      failed++;
      begin
        string found = "pattern not seen";
        for (int delay = 0; delay <= CYCLES - WINDOW; delay++) begin
          if (shifted_by(chain, delay, 1'b0)) found = $sformatf("pattern seen direct after %0d cycles", delay);
          if (shifted_by(chain, delay, 1'b1)) found = $sformatf("pattern seen inverted after %0d cycles", delay);
        end
        $error("chain %0d (%s): expected the pattern %s after %0d cycles, %s", chain,
               CHAIN_CLOCK[chain], invert ? "inverted" : "direct", length, found);
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
