// ===========================================================================
// oc_wb_ports.sv: FP port register, due-return book and SFU skid buffer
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

  input  logic [BANKS-1:0]       fp_reserve,
  input  logic [TAG_WIDTH-1:0]   fp_tag,
  input  logic                   skid_take,
  input  logic [WAIT_WIDTH-1:0]  sfu_wait,

  output logic [BANKS-1:0]       due_next,
  output logic [BANKS-1:0]       port_due,
  output logic [TAG_WIDTH-1:0]   port_reg,
  output logic                   port_load,
  output logic                   fp_return_error,
  output logic                   skid_valid,
  output logic [TAG_WIDTH-1:0]   skid_reg,
  output logic [BANKS-1:0]       skid_bank,
  output logic                   skid_load,
  output logic                   skid_blocking
);

  // --------------------------------------------------------------------------
  // Book of due FP returns
  // --------------------------------------------------------------------------
  // Stage k holds the operation whose fpd_valid was k cycles ago, so stage
  // FP_LATENCY is due in the port register in the next cycle and the last
  // stage is due now. With one dispatch a cycle, one shift register serves
  // every bank, and it keeps the bank one-hot for the grant logic.
  localparam int STAGES = FP_LATENCY + 2;

  logic [STAGES-1:0][BANKS-1:0]     book_bank;
  logic [STAGES-1:0][TAG_WIDTH-1:0] book_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      book_bank <= '0;
    end else begin
      book_bank <= {book_bank[STAGES-2:0], fp_reserve};
    end
  end

  always_ff @(posedge clk) begin
    book_tag <= {book_tag[STAGES-2:0], fp_tag};
  end

  assign due_next = book_bank[FP_LATENCY];

  // --------------------------------------------------------------------------
  // FP port register
  // --------------------------------------------------------------------------
  logic port_valid;

  assign port_load = fpw_valid;

  // The bank is decoded and matched with the book as the result enters, so
  // that the grant and allocation logic of the next cycle starts at a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_due   <= '0;
    end else begin
      port_valid <= fpw_valid;
      port_due   <= fpw_valid ? (bank_onehot(fpw_reg) & due_next) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fpw_valid) begin
      port_reg <= fpw_reg;
    end
  end

  // --------------------------------------------------------------------------
  // Return error
  // --------------------------------------------------------------------------
  // A result with nothing due in its bank, a due result that does not
  // arrive in its bank, or a due result under another register.
  logic port_taken;
  logic due_now;

  assign port_taken      = |port_due;
  assign due_now         = |book_bank[STAGES-1];
  assign fp_return_error = port_taken ? (port_reg != book_tag[STAGES-1]) : (port_valid || due_now);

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
