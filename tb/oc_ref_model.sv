// ===========================================================================
// oc_ref_model.sv: transaction reference model and port checker
// ===========================================================================

`timescale 1ns/1ps

module oc_ref_model
  import oc_bench_pkg::*;
(
  input  logic         clk,
  input  int           cycle,
  input  logic         rst_n,
  input  logic         core_sure_reset,
  input  logic         core_reset_start,
  input  logic         core_uncertain,
  input  int           core_release,
  input  logic         issue_valid,
  input  logic         issue_ready,
  input  logic [63:0]  issue_op,
  input  logic         fpd_valid,
  input  logic [31:0]  fpd_ctl,
  input  data_t        fpd_a,
  input  data_t        fpd_b,
  input  data_t        fpd_c,
  input  logic         sfd_valid,
  input  logic         sfd_ready,
  input  logic [15:0]  sfd_ctl,
  input  data_t        sfd_a,
  input  logic         fpw_valid,
  input  logic [9:0]   fpw_reg,
  input  data_t        fpw_data,
  input  logic         sfw_valid,
  input  logic         sfw_ready,
  input  logic [9:0]   sfw_reg,
  input  data_t        sfw_data,
  input  logic         l1_in_valid,
  input  logic [543:0] l1_in_data,
  input  logic         l1_out_valid,
  input  logic [543:0] l1_out_data,
  output int           block_ops
);

  localparam int SLOTS       = 32;
  localparam int DUE_SLOTS   = 16;
  localparam int FORGET      = 96;
  localparam int QUIET       = 64;
  localparam int CAPACITY    = ISSUE_STAGE + COLLECTORS;

  // Register file by {warp, register}
  data_t rf         [RF_SIZE];
  logic  rf_known   [RF_SIZE];
  int    rf_written [RF_SIZE];
  logic  writer     [RF_SIZE];

  // Operations issued and not yet dispatched
  logic  op_valid   [SLOTS];
  op_t   op_word    [SLOTS];
  int    op_issued  [SLOTS];
  logic  op_offered [SLOTS];
  data_t op_a       [SLOTS];
  data_t op_b       [SLOTS];
  data_t op_c       [SLOTS];
  logic  op_known_a [SLOTS];
  logic  op_known_b [SLOTS];
  logic  op_known_c [SLOTS];

  // FP results due, by the cycle of their fpw_valid
  logic       due_valid [DUE_SLOTS];
  logic [9:0] due_reg   [DUE_SLOTS];

  // Output history
  logic         armed;
  logic         fpd_defined;
  logic [31:0]  last_fpd_ctl;
  data_t        last_fpd_a, last_fpd_b, last_fpd_c;
  logic         sfd_defined;
  logic         sfd_offer;
  int           sfd_offer_slot;
  logic [15:0]  last_sfd_ctl;
  data_t        last_sfd_a;
  logic         l1_defined;
  logic [543:0] last_l1_out;
  logic         l1_valid_history [3];
  logic [543:0] l1_data_history  [3];
  int           l1_class_history [3];
  int           ops_before;
  int           last_sfw_transfer;
  int           last_fp_dispatch;
  logic         issue_ready_rose;
  logic         sfw_ready_rose;

  // Register and cycles traced in the log, set from the command line
  int    trace_reg;
  int    trace_from;
  int    trace_to;

  // Results and counts read by the test sequence
  logic  fp_error_expected;
  int    returns_not_due;
  int    returns_missing;
  int    returns_misnamed;
  int    watchdog_cycles;
  int    errors;
  int    fp_dispatches;
  int    sfu_dispatches;
  int    sfu_transfers;
  int    fp_writebacks;
  int    sfu_writebacks;
  int    issues;
  int    checked_operands;
  int    unchecked_operands;
  int    zero_operands;
  int    last_fp_latency;
  int    last_fp_cycle;
  int    last_sfu_latency;
  int    last_sfu_cycle;
  int    min_latency;
  int    max_latency;
  int    l1_words;

  initial begin
    for (int i = 0; i < RF_SIZE; i++) begin
      rf[i]         = '0;
      rf_known[i]   = 1'b0;
      rf_written[i] = -1000;
      writer[i]     = 1'b0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      op_valid[i]   = 1'b0;
      op_word[i]    = '0;
      op_issued[i]  = 0;
      op_offered[i] = 1'b0;
      op_a[i]       = '0;
      op_b[i]       = '0;
      op_c[i]       = '0;
      op_known_a[i] = 1'b0;
      op_known_b[i] = 1'b0;
      op_known_c[i] = 1'b0;
    end
    for (int i = 0; i < DUE_SLOTS; i++) begin
      due_valid[i] = 1'b0;
      due_reg[i]   = '0;
    end
    for (int i = 0; i < 3; i++) begin
      l1_valid_history[i] = 1'b0;
      l1_data_history[i]  = '0;
      l1_class_history[i] = 2;
    end
    armed              = 1'b0;
    fpd_defined        = 1'b0;
    last_fpd_ctl       = '0;
    last_fpd_a         = '0;
    last_fpd_b         = '0;
    last_fpd_c         = '0;
    sfd_defined        = 1'b0;
    sfd_offer          = 1'b0;
    sfd_offer_slot     = -1;
    last_sfd_ctl       = '0;
    last_sfd_a         = '0;
    l1_defined         = 1'b0;
    last_l1_out        = '0;
    ops_before         = 0;
    last_sfw_transfer  = -1000;
    last_fp_dispatch   = -1000;
    issue_ready_rose   = 1'b0;
    sfw_ready_rose     = 1'b0;
    fp_error_expected  = 1'b0;
    returns_not_due    = 0;
    returns_missing    = 0;
    returns_misnamed   = 0;
    watchdog_cycles    = 4000;
    errors             = 0;
    fp_dispatches      = 0;
    sfu_dispatches     = 0;
    sfu_transfers      = 0;
    fp_writebacks      = 0;
    sfu_writebacks     = 0;
    issues             = 0;
    checked_operands   = 0;
    unchecked_operands = 0;
    zero_operands      = 0;
    last_fp_latency    = -1;
    last_fp_cycle      = -1;
    last_sfu_latency   = -1;
    last_sfu_cycle     = -1;
    min_latency        = 1 << 30;
    max_latency        = 0;
    l1_words           = 0;
    block_ops          = 0;
    trace_reg          = -1;
    trace_from         = -1;
    trace_to           = -1;
    if ($value$plusargs("trace_reg=%d", trace_reg)) ;
    if ($value$plusargs("trace_from=%d", trace_from)) ;
    if ($value$plusargs("trace_to=%d", trace_to)) ;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
  endtask

  function automatic int count_ops();
    int count;
    count = 0;
    for (int i = 0; i < SLOTS; i++) if (op_valid[i]) count++;
    return count;
  endfunction

  // Operand check
  task automatic check_operand(input string unit_name, input string slot_name, input int slot,
                               input logic used, input logic known, input data_t expected,
                               input data_t actual, input logic [9:0] address);
    if (!used) begin
      zero_operands++;
      if (actual !== '0)
        fail($sformatf("%s operand %s of op %h is not zero for an unused source: %h",
                       unit_name, slot_name, op_word[slot], actual[63:0]));
    end else if (!known) begin
      unchecked_operands++;
    end else begin
      checked_operands++;
      if (actual !== expected)
        fail($sformatf("%s operand %s of op %h (register w%0d r%0d, issued at %0d) is %h..., expected %h...",
                       unit_name, slot_name, op_word[slot], address[9:6], address[5:0],
                       op_issued[slot], actual[63:0], expected[63:0]));
    end
  endtask

  task automatic check_latency(input int slot, input logic any_source);
    int latency;
    latency = cycle - op_issued[slot];
    // A source captured from a write granted in the issue-register cycle is
    // on the bank bus a cycle ahead of a read, so four cycles is the least.
    if (latency < (any_source ? PIPE_CYCLES - 1 : 3))
      fail($sformatf("op %h dispatched %0d cycles after its issue", op_word[slot], latency));
    if (latency < min_latency) min_latency = latency;
    if (latency > max_latency) max_latency = latency;
  endtask

  always @(negedge clk) begin
    logic sure, unsure;
    int   count;
    sure   = core_sure_reset;
    unsure = core_uncertain;

    // Reset acts
    if (core_reset_start) begin
      armed = 1'b1;
      for (int i = 0; i < SLOTS; i++) op_valid[i] = 1'b0;
      for (int i = 0; i < DUE_SLOTS; i++) due_valid[i] = 1'b0;
      for (int i = 0; i < RF_SIZE; i++) begin
        writer[i] = 1'b0;
        if (rf_written[i] >= cycle - FORGET) rf_known[i] = 1'b0;
      end
      sfd_offer         = 1'b0;
      fp_error_expected = 1'b0;
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("PORTS [cycle %0d] rst %b%b%b iv %b ir %b op %h | fpd %b %h | sfd %b %b %h | fpw %b %h | sfw %b %b %h | ops %0d",
               cycle, rst_n, sure, unsure, issue_valid, issue_ready, issue_op, fpd_valid, fpd_ctl, sfd_valid, sfd_ready,
               sfd_ctl, fpw_valid, fpw_reg, sfw_valid, sfw_ready, sfw_reg, count_ops());

    if (armed) begin
      // Valid outputs are never unknown
      if ($isunknown({issue_ready, sfw_ready, fpd_valid, sfd_valid, l1_out_valid}))
        fail($sformatf("unknown valid or ready output: issue_ready %b sfw_ready %b fpd_valid %b sfd_valid %b l1_out_valid %b",
                       issue_ready, sfw_ready, fpd_valid, sfd_valid, l1_out_valid));

      // Low during reset
      if (sure && {issue_ready, sfw_ready, fpd_valid, sfd_valid, l1_out_valid} != 5'b0)
        fail($sformatf("output high during core reset: issue_ready %b sfw_ready %b fpd_valid %b sfd_valid %b l1_out_valid %b",
                       issue_ready, sfw_ready, fpd_valid, sfd_valid, l1_out_valid));

      // FP returns against the book. A result that is not due in the bank
      // that fpw_reg names is dropped, and a due result that does not arrive
      // in its bank writes nothing.
      if (!sure) begin
        logic       due;
        logic [9:0] due_address;
        logic       taken;
        due         = due_valid[cycle % DUE_SLOTS];
        due_address = due_reg[cycle % DUE_SLOTS];
        due_valid[cycle % DUE_SLOTS] = 1'b0;
        taken = 1'b0;
        if (fpw_valid === 1'b1) begin
          fp_writebacks++;
          if (int'(fpw_reg) == trace_reg) $display("TRACE [cycle %0d] fpw %h...", cycle, fpw_data[63:0]);
          if (due && bank_of_addr(fpw_reg) == bank_of_addr(due_address)) begin
            taken = 1'b1;
            if (fpw_reg != due_address) begin
              fp_error_expected = 1'b1;
              returns_misnamed++;
            end
            rf[fpw_reg]         = fpw_data;
            rf_known[fpw_reg]   = 1'b1;
            rf_written[fpw_reg] = cycle;
          end else begin
            fp_error_expected = 1'b1;
            returns_not_due++;
          end
          writer[fpw_reg] = 1'b0;
        end
        if (due && !taken) begin
          fp_error_expected = 1'b1;
          returns_missing++;
        end
      end
      if (!sure && sfw_valid === 1'b1 && sfw_ready === 1'b1) begin
        sfu_writebacks++;
        if (int'(sfw_reg) == trace_reg) $display("TRACE [cycle %0d] sfw %h...", cycle, sfw_data[63:0]);
        rf[sfw_reg]         = sfw_data;
        rf_known[sfw_reg]   = 1'b1;
        rf_written[sfw_reg] = cycle;
        writer[sfw_reg]     = 1'b0;
        last_sfw_transfer   = cycle;
      end

      // FP dispatch
      if (fpd_valid === 1'b1) begin
        int slot;
        slot = -1;
        for (int i = 0; i < SLOTS; i++)
          if (op_valid[i] && !op_word[i].unit && fp_control(op_word[i]) == fpd_ctl &&
              (slot < 0 || op_issued[i] < op_issued[slot])) slot = i;
        if (slot < 0) begin
          fail($sformatf("FP dispatch with control %h matches no operation in flight", fpd_ctl));
        end else begin
          op_t op;
          op = op_word[slot];
          check_latency(slot, op.a_valid | op.b_valid | op.c_valid);
          check_operand("FP", "A", slot, op.a_valid, op_known_a[slot], op_a[slot], fpd_a, {op.warp, op.src_a});
          check_operand("FP", "B", slot, op.b_valid, op_known_b[slot], op_b[slot], fpd_b, {op.warp, op.src_b});
          check_operand("FP", "C", slot, op.c_valid, op_known_c[slot], op_c[slot], fpd_c, {op.warp, op.src_c});
          last_fp_latency = cycle - op_issued[slot];
          last_fp_cycle   = cycle;
          op_valid[slot]  = 1'b0;
          if (!sure) begin
            if (due_valid[(cycle + FP_LATENCY) % DUE_SLOTS])
              fail($sformatf("FP dispatch of op %h: a result is already due in cycle %0d",
                             op, cycle + FP_LATENCY));
            due_valid[(cycle + FP_LATENCY) % DUE_SLOTS] = 1'b1;
            due_reg[(cycle + FP_LATENCY) % DUE_SLOTS]   = {op.warp, op.dest};
          end
        end
        fp_dispatches++;
        last_fp_dispatch = cycle;
        fpd_defined      = 1'b1;
      end else if (fpd_defined &&
                   (fpd_ctl !== last_fpd_ctl || fpd_a !== last_fpd_a ||
                    fpd_b !== last_fpd_b || fpd_c !== last_fpd_c)) begin
        fail($sformatf("%s changed without a dispatch%s",
                       (fpd_ctl !== last_fpd_ctl) ? "fpd_ctl" : (fpd_a !== last_fpd_a) ? "fpd_a" :
                       (fpd_b !== last_fpd_b) ? "fpd_b" : "fpd_c", sure ? " during reset" : ""));
      end
      last_fpd_ctl = fpd_ctl;
      last_fpd_a   = fpd_a;
      last_fpd_b   = fpd_b;
      last_fpd_c   = fpd_c;

      // SFU dispatch, held until taken
      if (sfd_valid === 1'b1) begin
        if (sfd_offer) begin
          if (sfd_ctl !== last_sfd_ctl || sfd_a !== last_sfd_a)
            fail("sfd_ctl or sfd_a changed while sfd_valid waited for sfd_ready");
        end else begin
          int slot;
          slot = -1;
          for (int i = 0; i < SLOTS; i++)
            if (op_valid[i] && op_word[i].unit && !op_offered[i] && sfu_control(op_word[i]) == sfd_ctl &&
                (slot < 0 || op_issued[i] < op_issued[slot])) slot = i;
          if (slot < 0) begin
            fail($sformatf("SFU dispatch with control %h matches no operation in flight", sfd_ctl));
          end else begin
            op_t op;
            op = op_word[slot];
            check_latency(slot, op.a_valid);
            check_operand("SFU", "A", slot, op.a_valid, op_known_a[slot], op_a[slot], sfd_a, {op.warp, op.src_a});
            op_offered[slot] = 1'b1;
            last_sfu_latency = cycle - op_issued[slot];
            last_sfu_cycle   = cycle;
            sfu_dispatches++;
          end
          sfd_offer_slot = slot;
        end
        sfd_offer   = 1'b1;
        sfd_defined = 1'b1;
        if (sfd_ready === 1'b1 && !sure) begin
          if (sfd_offer_slot >= 0) op_valid[sfd_offer_slot] = 1'b0;
          sfd_offer = 1'b0;
          sfu_transfers++;
        end
      end else begin
        if (sfd_offer && !sure && !unsure)
          fail("sfd_valid fell before sfd_ready took the dispatch");
        sfd_offer = 1'b0;
        if (sfd_defined && (sfd_ctl !== last_sfd_ctl || sfd_a !== last_sfd_a))
          fail("sfd_ctl or sfd_a changed without a dispatch");
      end
      last_sfd_ctl = sfd_ctl;
      last_sfd_a   = sfd_a;

      // Occupancy and ready rules
      count = count_ops();
      if (!sure && count - (sfd_offer ? 1 : 0) > CAPACITY)
        fail($sformatf("%0d operations wait in the block, more than the issue stage and collectors hold",
                       count - (sfd_offer ? 1 : 0)));
      if (!sure && !unsure && cycle > core_release + 4 && count <= 1 && ops_before <= 1 &&
          issue_ready !== 1'b1)
        fail($sformatf("issue_ready low with %0d operations in the block", count));
      if (cycle == core_release + 1) begin
        issue_ready_rose = 1'b0;
        sfw_ready_rose   = 1'b0;
      end
      if (cycle > core_release && cycle <= core_release + 4 && !sure) begin
        if (issue_ready === 1'b1) issue_ready_rose = 1'b1;
        if (sfw_ready === 1'b1)   sfw_ready_rose   = 1'b1;
        if (cycle == core_release + 4 && !(issue_ready_rose && sfw_ready_rose))
          fail($sformatf("issue_ready %s and sfw_ready %s within four cycles of the end of the core reset",
                         issue_ready_rose ? "rose" : "did not rise", sfw_ready_rose ? "rose" : "did not rise"));
      end
      if (!sure && !unsure && cycle > core_release + 8 && cycle - last_sfw_transfer > QUIET &&
          cycle - last_fp_dispatch > QUIET && sfw_ready !== 1'b1)
        fail("sfw_ready low in a quiet block");
      ops_before = count;

      // Issue transfer
      if (!sure && issue_valid === 1'b1 && issue_ready === 1'b1) begin
        op_t  op;
        int   slot;
        op = op_t'(issue_op);
        if (writer[{op.warp, op.dest}] ||
            (op.a_valid && writer[{op.warp, op.src_a}]) ||
            (!op.unit && op.b_valid && writer[{op.warp, op.src_b}]) ||
            (!op.unit && op.c_valid && writer[{op.warp, op.src_c}]))
          fail($sformatf("issue rule broken by the bench: op %h depends on a result not yet transferred", op));
        slot = -1;
        for (int i = 0; i < SLOTS; i++) if (!op_valid[i] && slot < 0) slot = i;
        if (slot < 0) begin
          fail("reference table full");
        end else begin
          op_valid[slot]   = 1'b1;
          op_word[slot]    = op;
          op_issued[slot]  = cycle;
          op_offered[slot] = 1'b0;
          op_a[slot]       = op.a_valid ? rf[{op.warp, op.src_a}] : '0;
          op_b[slot]       = (!op.unit && op.b_valid) ? rf[{op.warp, op.src_b}] : '0;
          op_c[slot]       = (!op.unit && op.c_valid) ? rf[{op.warp, op.src_c}] : '0;
          op_known_a[slot] = rf_known[{op.warp, op.src_a}];
          op_known_b[slot] = rf_known[{op.warp, op.src_b}];
          op_known_c[slot] = rf_known[{op.warp, op.src_c}];
          if (op.unit) begin
            op.b_valid = 1'b0;
            op.c_valid = 1'b0;
            op_word[slot] = op;
          end
        end
        writer[{op.warp, op.dest}] = 1'b1;
        issues++;
        if (trace_reg >= 0 && (int'({op.warp, op.dest}) == trace_reg ||
            (op.a_valid && int'({op.warp, op.src_a}) == trace_reg) ||
            (!op.unit && op.b_valid && int'({op.warp, op.src_b}) == trace_reg) ||
            (!op.unit && op.c_valid && int'({op.warp, op.src_c}) == trace_reg)))
          $display("TRACE [cycle %0d] issue %s op %h, value %h...", cycle, op.unit ? "SFU" : "FP", op,
                   rf[trace_reg][63:0]);
      end

      // Load return, two cycles later
      begin
        int  word_class;
        word_class = sure ? 2 : (unsure ? 1 : 0);
        l1_valid_history[2] = l1_valid_history[1];
        l1_data_history[2]  = l1_data_history[1];
        l1_class_history[2] = l1_class_history[1];
        l1_valid_history[1] = l1_valid_history[0];
        l1_data_history[1]  = l1_data_history[0];
        l1_class_history[1] = l1_class_history[0];
        l1_valid_history[0] = l1_in_valid;
        l1_data_history[0]  = l1_in_data;
        l1_class_history[0] = word_class;
        word_class = l1_class_history[2];
        if (l1_class_history[1] > word_class) word_class = l1_class_history[1];
        if (l1_class_history[0] > word_class) word_class = l1_class_history[0];
        if (l1_out_valid === 1'b1) begin
          if (word_class == 2 || !l1_valid_history[2])
            fail("l1_out_valid high without a load-return word two cycles earlier");
          else if (l1_out_data !== l1_data_history[2])
            fail($sformatf("l1_out_data %h... differs from the word taken two cycles earlier %h...",
                           l1_out_data[63:0], l1_data_history[2][63:0]));
          l1_defined = 1'b1;
          l1_words++;
        end else begin
          if (word_class == 0 && l1_valid_history[2] === 1'b1)
            fail("l1_out_valid low two cycles after a load-return word");
          if (l1_defined && l1_out_data !== last_l1_out)
            fail("l1_out_data changed without l1_out_valid");
        end
        last_l1_out = l1_out_data;
      end

      // Dispatch watchdog
      for (int i = 0; i < SLOTS; i++)
        if (op_valid[i] && cycle - op_issued[i] == watchdog_cycles)
          fail($sformatf("op %h issued at %0d has not been dispatched after %0d cycles",
                         op_word[i], op_issued[i], watchdog_cycles));
    end

    block_ops = count_ops();
  end

endmodule
