// ===========================================================================
// oc_bench_pkg.sv: testbench types and result functions
// ===========================================================================

`timescale 1ns/1ps

package oc_bench_pkg;

  localparam int WARPS          = 16;
  localparam int REGS           = 64;
  localparam int RF_SIZE        = WARPS * REGS;
  localparam int LANES          = 16;
  localparam int COLLECTORS     = 5;
  localparam int ISSUE_STAGE    = 2;
  localparam int FP_LATENCY     = 4;
  localparam int PIPE_CYCLES    = 5;

  // Drive points after the rising clock edge, in ns. Results and the SFU
  // are driven first, so that the issue model sees this cycle's transfers.
  localparam real DRIVE_EARLY = 0.020;
  localparam real DRIVE_LATE  = 0.050;

  // Outcomes of a ring access
  localparam int KIND_NONE     = 0;
  localparam int KIND_RESPONSE = 1;
  localparam int KIND_RETURNED = 2;
  localparam int KIND_PARTIAL  = 3;
  localparam int KIND_OTHER    = 4;
  localparam int KIND_LATE     = 5;

  typedef logic [511:0] data_t;

  typedef struct packed {
    logic [23:0] modifier;
    logic [7:0]  opcode;
    logic        unit;
    logic        c_valid;
    logic [5:0]  src_c;
    logic        b_valid;
    logic [5:0]  src_b;
    logic        a_valid;
    logic [5:0]  src_a;
    logic [5:0]  dest;
    logic [3:0]  warp;
  } op_t;

  // Register file mapping
  function automatic logic [1:0] bank_of(logic [3:0] warp, logic [5:0] register);
    return 2'(register[1:0] + warp[1:0]);
  endfunction

  function automatic logic [1:0] bank_of_addr(logic [9:0] address);
    return bank_of(address[9:6], address[5:0]);
  endfunction

  function automatic logic [5:0] reg_in_bank(logic [3:0] warp, logic [1:0] bank, logic [3:0] row);
    logic [1:0] low;
    low = 2'(bank - warp[1:0]);
    return {row, low};
  endfunction

  // Control words
  function automatic logic [31:0] fp_control(op_t op);
    return {op.opcode, op.modifier[13:0], op.dest, op.warp};
  endfunction

  function automatic logic [15:0] sfu_control(op_t op);
    return {op.opcode[5:0], op.dest, op.warp};
  endfunction

  // Data
  function automatic data_t random_data();
    /*verilator no_inline_task*/
    data_t value;
    for (int lane = 0; lane < LANES; lane++) value[lane*32 +: 32] = $urandom();
    return value;
  endfunction

  function automatic data_t fp_result(data_t a, data_t b, data_t c);
    /*verilator no_inline_task*/
    data_t value;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] x, y, z;
      x = a[lane*32 +: 32];
      y = b[lane*32 +: 32];
      z = c[lane*32 +: 32];
      value[lane*32 +: 32] = (x ^ {y[26:0], y[31:27]}) + z + 32'h0101_0101 * 32'(lane + 1);
    end
    return value;
  endfunction

  function automatic data_t sfu_result(data_t a, logic [5:0] opcode);
    /*verilator no_inline_task*/
    data_t value;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] x;
      x = a[lane*32 +: 32];
      value[lane*32 +: 32] = ({x[28:0], x[31:29]} ^ {4{2'b10, opcode}}) + 32'h6A09_E667;
    end
    return value;
  endfunction

  function automatic int percent(int chance);
    return ($urandom_range(99, 0) < chance) ? 1 : 0;
  endfunction

endpackage
