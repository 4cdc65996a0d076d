// ===========================================================================
// xcheck_tb.sv: control outputs known after reset from an unknown start
// ===========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD  = 0.678;
  localparam real RING_PERIOD = 5.0;
  localparam real RESET_TIME  = 30.0;
  localparam real RUN_TIME    = 100.0;

  // =========================================================================
  // Design with idle inputs
  // =========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire issue_ready;
  wire fpd_valid;
  wire sfd_valid;
  wire sfw_ready;
  wire l1_out_valid;
  wire ring_out_valid;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  malmesbury_oc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .issue_valid    (1'b0),
    .issue_ready    (issue_ready),
    .issue_op       ('0),
    .fpd_valid      (fpd_valid),
    .fpd_ctl        (),
    .fpd_a          (),
    .fpd_b          (),
    .fpd_c          (),
    .sfd_valid      (sfd_valid),
    .sfd_ready      (1'b0),
    .sfd_ctl        (),
    .sfd_a          (),
    .fpw_valid      (1'b0),
    .fpw_reg        ('0),
    .fpw_data       ('0),
    .sfw_valid      (1'b0),
    .sfw_ready      (sfw_ready),
    .sfw_reg        ('0),
    .sfw_data       ('0),
    .l1_in_valid    (1'b0),
    .l1_in_data     ('0),
    .l1_out_valid   (l1_out_valid),
    .l1_out_data    (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // =========================================================================
  // Checks
  // =========================================================================

  logic [5:0] control;
  assign control = {issue_ready, fpd_valid, sfd_valid, sfw_ready, l1_out_valid, ring_out_valid};

  localparam string CONTROL_NAME [6] = '{"issue_ready", "fpd_valid", "sfd_valid", "sfw_ready",
                                         "l1_out_valid", "ring_out_valid"};

  int failures = 0;
  int samples = 0;

  task automatic check_control(string phase, bit must_be_low);
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      logic value = control[bit_index];
      string name = CONTROL_NAME[5 - bit_index];
      if ($isunknown(value)) begin
        $error("%s is %b %s (at %0.3f ns)", name, value, phase, $realtime);
        failures++;
      end else if (must_be_low && value !== 1'b0) begin
        $error("%s is high %s (at %0.3f ns)", name, phase, $realtime);
        failures++;
      end
    end
  endtask

  // Both resets are held for the shortest time allowed, then released
  // together. Outputs are read at the falling edge of clk, when they are
  // stable, from the end of the reset on.
  initial begin
    #(RESET_TIME - CLK_PERIOD / 4);
    check_control("at the end of the reset", 1'b1);
    #(CLK_PERIOD / 4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    while ($realtime < RESET_TIME + RUN_TIME && failures < 12) begin
      @(negedge clk);
      check_control("after the reset", 1'b0);
      samples++;
    end
    $display("control outputs: issue_ready=%b fpd_valid=%b sfd_valid=%b sfw_ready=%b l1_out_valid=%b ring_out_valid=%b",
             issue_ready, fpd_valid, sfd_valid, sfw_ready, l1_out_valid, ring_out_valid);
    if (failures == 0) $display("XCHECK PASS: %0d samples after a %0.1f ns reset", samples, RESET_TIME);
    else $display("XCHECK FAIL: %0d unknown or wrong control values", failures);
    $finish;
  end

endmodule
