// ===========================================================================
// oc_sfu_model.sv: SFU model with random latency and backpressure
// ===========================================================================

`timescale 1ns/1ps

module oc_sfu_model
  import oc_bench_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        core_sure_reset,
  input  logic        core_reset_start,
  input  logic        sfd_valid,
  input  logic [15:0] sfd_ctl,
  input  data_t       sfd_a,
  output logic        sfd_ready,
  output logic        sfw_valid,
  input  logic        sfw_ready,
  output logic [9:0]  sfw_reg,
  output data_t       sfw_data
);

  localparam int SLOTS  = 64;
  localparam int DIRECT = 2048;

  // Settings, written by the test sequence
  int ready_chance;
  int valid_chance;
  int latency_min;
  int latency_max;
  int hold_results;
  int results_first;

  // Results of taken operations
  logic        result_valid [SLOTS];
  logic [9:0]  result_reg   [SLOTS];
  data_t       result_data  [SLOTS];
  int          result_due   [SLOTS];

  // Writes not tied to an operation, presented in order
  logic [9:0]  direct_reg  [DIRECT];
  data_t       direct_data [DIRECT];
  int          direct_due  [DIRECT];
  int          direct_head;
  int          direct_tail;

  // Results of operations not yet taken, and direct writes not yet taken
  int          outstanding;
  int          direct_left;

  logic        presenting;
  logic        presenting_direct;
  int          taken_ops;
  int          taken_results;
  int          errors;

  initial begin
    ready_chance      = 100;
    valid_chance      = 100;
    latency_min       = 1;
    latency_max       = 1;
    hold_results      = 0;
    results_first     = 0;
    direct_head       = 0;
    direct_tail       = 0;
    presenting        = 1'b0;
    presenting_direct = 1'b0;
    taken_ops         = 0;
    taken_results     = 0;
    errors            = 0;
    outstanding       = 0;
    direct_left       = 0;
    for (int i = 0; i < SLOTS; i++) begin
      result_valid[i] = 1'b0;
      result_reg[i]   = '0;
      result_data[i]  = '0;
      result_due[i]   = 0;
    end
    sfd_ready = 1'b0;
    sfw_valid = 1'b0;
    sfw_reg   = '0;
    sfw_data  = '0;
  end

  always @(negedge clk) begin
    #(0.001);
    outstanding = 0;
    for (int i = 0; i < SLOTS; i++) if (result_valid[i]) outstanding++;
    if (presenting && !presenting_direct) outstanding++;
    direct_left = direct_tail - direct_head + ((presenting && presenting_direct) ? 1 : 0);
  end

  function automatic void push_direct(logic [9:0] address, data_t value, int due);
    direct_reg[direct_tail % DIRECT]  = address;
    direct_data[direct_tail % DIRECT] = value;
    direct_due[direct_tail % DIRECT]  = due;
    direct_tail++;
  endfunction

  // Transfers
  always @(negedge clk) begin
    if (core_reset_start) begin
      for (int i = 0; i < SLOTS; i++) result_valid[i] = 1'b0;
      if (presenting && !presenting_direct) presenting = 1'b0;
    end
    if (!core_sure_reset && sfd_valid === 1'b1 && sfd_ready) begin
      int slot;
      slot = -1;
      for (int i = 0; i < SLOTS; i++) if (!result_valid[i] && slot < 0) slot = i;
      if (slot < 0) begin
        $display("ERROR [%0d] SFU model: more than %0d results outstanding", cycle, SLOTS);
        errors++;
      end else begin
        result_valid[slot] = 1'b1;
        result_reg[slot]   = {sfd_ctl[3:0], sfd_ctl[9:4]};
        result_data[slot]  = sfu_result(sfd_a, sfd_ctl[15:10]);
        result_due[slot]   = cycle + $urandom_range(latency_max, latency_min);
      end
      taken_ops++;
    end
    if (!core_sure_reset && sfw_valid && sfw_ready === 1'b1) begin
      presenting = 1'b0;
      taken_results++;
    end
  end

  // Drive ready and results; a presented result holds until it is taken
  always @(posedge clk) begin
    #(DRIVE_EARLY);
    // The pipe takes no more operations while many results wait
    sfd_ready = 1'(percent(ready_chance)) && outstanding < 16;
    if (!presenting) begin
      logic direct_due_now;
      direct_due_now = direct_head != direct_tail && direct_due[direct_head % DIRECT] <= cycle;
      if (hold_results == 0 && (results_first != 0 || !direct_due_now) && percent(valid_chance) != 0) begin
        int count;
        int pick;
        count = 0;
        pick  = -1;
        for (int i = 0; i < SLOTS; i++)
          if (result_valid[i] && result_due[i] <= cycle) begin
            count++;
            if ($urandom_range(count - 1, 0) == 0) pick = i;
          end
        if (pick >= 0) begin
          presenting         = 1'b1;
          presenting_direct  = 1'b0;
          sfw_reg            = result_reg[pick];
          sfw_data           = result_data[pick];
          result_valid[pick] = 1'b0;
        end
      end
      if (!presenting && direct_due_now) begin
        presenting        = 1'b1;
        presenting_direct = 1'b1;
        sfw_reg           = direct_reg[direct_head % DIRECT];
        sfw_data          = direct_data[direct_head % DIRECT];
        direct_head++;
      end
    end
    sfw_valid = presenting;
    if (!presenting) begin
      sfw_reg  = 10'($urandom());
      sfw_data = random_data();
    end
  end

endmodule
