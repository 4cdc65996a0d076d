// ===========================================================================
// oc_fp_pipe.sv: FP pipe model with a fixed four-cycle latency
// ===========================================================================

`timescale 1ns/1ps

module oc_fp_pipe
  import oc_bench_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        core_sure_reset,
  input  logic        fpd_valid,
  input  logic [31:0] fpd_ctl,
  input  data_t       fpd_a,
  input  data_t       fpd_b,
  input  data_t       fpd_c,
  output logic        fpw_valid,
  output logic [9:0]  fpw_reg,
  output data_t       fpw_data
);

  // Return slots by cycle
  logic        slot_valid [8];
  logic        slot_lost  [8];
  logic [9:0]  slot_reg   [8];
  data_t       slot_data  [8];

  // Error injection and reset noise, set by the test sequence. A lost
  // result leaves fpw_valid low in its cycle, and a shift moves the next
  // result that many cycles off its due cycle.
  logic [9:0]  corrupt_mask;
  int          corrupt_count;
  int          lose_count;
  int          shift_next;
  int          errors;
  int          extra_at;
  logic [9:0]  extra_reg;
  int          reset_noise;
  int          returns;
  int          in_flight;

  initial begin
    for (int i = 0; i < 8; i++) begin
      slot_valid[i] = 1'b0;
      slot_lost[i]  = 1'b0;
      slot_reg[i]   = '0;
      slot_data[i]  = '0;
    end
    corrupt_mask  = '0;
    corrupt_count = 0;
    lose_count    = 0;
    shift_next    = 0;
    errors        = 0;
    extra_at      = -1;
    extra_reg     = '0;
    reset_noise   = 0;
    returns       = 0;
    in_flight     = 0;
    fpw_valid     = 1'b0;
    fpw_reg       = '0;
    fpw_data      = '0;
  end

  // Take dispatches
  always @(negedge clk) begin
    if (fpd_valid === 1'b1 && !core_sure_reset) begin
      int slot;
      slot = (cycle + FP_LATENCY + shift_next) % 8;
      if (slot_valid[slot]) begin
        $display("ERROR [%0d] FP model: shifted result meets another in cycle %0d", cycle,
                 cycle + FP_LATENCY + shift_next);
        errors++;
      end
      shift_next       = 0;
      slot_valid[slot] = 1'b1;
      slot_lost[slot]  = lose_count > 0;
      slot_reg[slot]   = {fpd_ctl[3:0], fpd_ctl[9:4]};
      slot_data[slot]  = fp_result(fpd_a, fpd_b, fpd_c);
      if (lose_count > 0) lose_count--;
      in_flight++;
    end
  end

  // Return results; the address and data lines carry noise when idle
  always @(posedge clk) begin
    #(DRIVE_EARLY);
    if (slot_valid[cycle % 8] && slot_lost[cycle % 8]) begin
      fpw_valid = 1'b0;
      fpw_reg   = 10'($urandom());
      fpw_data  = random_data();
      slot_valid[cycle % 8] = 1'b0;
      slot_lost[cycle % 8]  = 1'b0;
      in_flight--;
    end else if (slot_valid[cycle % 8]) begin
      fpw_valid = 1'b1;
      fpw_reg   = slot_reg[cycle % 8];
      fpw_data  = slot_data[cycle % 8];
      if (corrupt_count > 0) begin
        fpw_reg = fpw_reg ^ corrupt_mask;
        corrupt_count--;
      end
      slot_valid[cycle % 8] = 1'b0;
      returns++;
      in_flight--;
    end else if (extra_at == cycle) begin
      fpw_valid = 1'b1;
      fpw_reg   = extra_reg;
      fpw_data  = random_data();
    end else begin
      fpw_valid = (core_sure_reset && reset_noise != 0) ? 1'(percent(50)) : 1'b0;
      fpw_reg   = 10'($urandom());
      fpw_data  = random_data();
    end
  end

endmodule
