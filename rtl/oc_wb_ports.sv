// ===========================================================================
// oc_wb_ports.sv: FP port register and SFU skid buffer control
// ===========================================================================

module oc_wb_ports
  import oc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   fpw_valid,
  input  logic [TAG_WIDTH-1:0]   fpw_reg,
  input  logic                   sfw_valid,
  input  logic [TAG_WIDTH-1:0]   sfw_reg,
  output logic                   sfw_ready,

  input  logic                   skid_take,
  input  logic [WAIT_WIDTH-1:0]  sfu_wait,

  output logic                   port_valid,
  output logic [TAG_WIDTH-1:0]   port_reg,
  output logic [BANKS-1:0]       port_bank,
  output logic                   port_load,
  output logic                   skid_valid,
  output logic [TAG_WIDTH-1:0]   skid_reg,
  output logic [BANKS-1:0]       skid_bank,
  output logic                   skid_load,
  output logic                   skid_blocking
);

  // --------------------------------------------------------------------------
  // FP port register
  // --------------------------------------------------------------------------
  assign port_load = fpw_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fpw_valid;
    end
  end

  // The bank is decoded as the result enters, to keep the adder off the
  // grant and allocation paths of the next cycle.
  always_ff @(posedge clk) begin
    if (fpw_valid) begin
      port_reg  <= fpw_reg;
      port_bank <= bank_onehot(fpw_reg);
    end
  end

  // --------------------------------------------------------------------------
  // SFU skid buffer
  // --------------------------------------------------------------------------
  logic [WAIT_WIDTH-1:0] skid_wait;
  logic                  skid_valid_next;
  logic [TAG_WIDTH-1:0]  skid_reg_next;

  assign skid_load       = sfw_valid && sfw_ready;
  assign skid_valid_next = skid_load || (skid_valid && !skid_take);
  assign skid_reg_next   = skid_load ? sfw_reg : skid_reg;
  assign skid_blocking   = skid_valid && wait_reached(skid_wait, sfu_wait);

  // Ready follows the buffer's own state alone. Predicting a drain in the
  // next cycle put the grant and dispatch logic in front of this flop, so
  // back-to-back results are taken every second cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      sfw_ready  <= 1'b0;
      skid_wait  <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      sfw_ready  <= !skid_valid_next;
      if (skid_load) begin
        skid_wait <= '0;
      end else if (skid_valid && !skid_take && skid_wait != '1) begin
        skid_wait <= skid_wait + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    skid_reg  <= skid_reg_next;
    skid_bank <= bank_onehot(skid_reg_next);
  end

endmodule
