// ===========================================================================
// oc_pkg.sv: shared widths, operation fields and bank mapping
// ===========================================================================

package oc_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int WARP_WIDTH   = 4;
  localparam int REG_WIDTH    = 6;
  localparam int TAG_WIDTH    = 10;
  localparam int ROW_WIDTH    = 8;
  localparam int BANKS        = 4;
  localparam int ENTRIES      = 2;
  localparam int SLOTS        = 3;
  localparam int SLICES       = 8;
  localparam int SLICE_WIDTH  = 64;
  localparam int DATA_WIDTH   = 512;
  localparam int L1_WIDTH     = 544;
  localparam int OP_WIDTH     = 64;
  localparam int OPCODE_WIDTH = 8;
  localparam int MODIFIER_WIDTH = 14;
  localparam int WAIT_WIDTH   = 4;

  // ------------------------------------------------------------------------
  // FP pipe
  // ------------------------------------------------------------------------
  // Cycles from fpd_valid to the result's fpw_valid, 1 to 8. The core
  // reset's minimum length covers a result of the longest latency.
  localparam int FP_LATENCY   = 4;

  // ------------------------------------------------------------------------
  // Operation fields
  // ------------------------------------------------------------------------
  localparam int OP_WARP_LSB     = 0;
  localparam int OP_DEST_LSB     = 4;
  localparam int OP_SRC_A_LSB    = 10;
  localparam int OP_A_VALID      = 16;
  localparam int OP_SRC_B_LSB    = 17;
  localparam int OP_B_VALID      = 23;
  localparam int OP_SRC_C_LSB    = 24;
  localparam int OP_C_VALID      = 30;
  localparam int OP_UNIT         = 31;
  localparam int OP_OPCODE_LSB   = 32;
  localparam int OP_MODIFIER_LSB = 40;

  // ------------------------------------------------------------------------
  // Queue entry states
  // ------------------------------------------------------------------------
  localparam logic [1:0] ENTRY_FREE     = 2'd0;
  localparam logic [1:0] ENTRY_FILLED   = 2'd2;
  localparam logic [1:0] ENTRY_BUS      = 2'd3;

  // ------------------------------------------------------------------------
  // Register address mapping
  // ------------------------------------------------------------------------
  // A tag is {warp[3:0], register[5:0]}. The mapping reads only some of its
  // bits.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [1:0] bank_of(input logic [TAG_WIDTH-1:0] tag);
    return tag[1:0] + tag[7:6];
  endfunction

  function automatic logic [BANKS-1:0] bank_onehot(input logic [TAG_WIDTH-1:0] tag);
    logic [BANKS-1:0] onehot;
    onehot = '0;
    onehot[bank_of(tag)] = 1'b1;
    return onehot;
  endfunction

  function automatic logic [ROW_WIDTH-1:0] row_of(input logic [TAG_WIDTH-1:0] tag);
    return tag[TAG_WIDTH-1:2];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Wait limits of 0 act as 1
  function automatic logic wait_reached(input logic [WAIT_WIDTH-1:0] count,
                                        input logic [WAIT_WIDTH-1:0] limit);
    return (limit == '0) ? (count != '0) : (count >= limit);
  endfunction

endpackage
