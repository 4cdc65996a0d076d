// ===========================================================================
// oc_issue_model.sv: warp scheduler model with a writeback scoreboard
// ===========================================================================

`timescale 1ns/1ps

module oc_issue_model
  import oc_bench_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        core_sure_reset,
  input  logic        core_reset_start,
  output logic        issue_valid,
  input  logic        issue_ready,
  output logic [63:0] issue_op,
  input  logic        fpw_valid,
  input  logic [9:0]  fpw_reg,
  input  logic        sfw_valid,
  input  logic        sfw_ready,
  input  logic [9:0]  sfw_reg,
  input  int          block_ops
);

  localparam int DIRECTED = 4096;

  // Generator modes
  localparam int MODE_RANDOM  = 0;
  localparam int MODE_PEAK    = 1;
  localparam int MODE_ONEBANK = 2;
  localparam int MODE_HAMMER  = 3;
  localparam int MODE_SERIES  = 4;

  // Settings, written by the test sequence
  int gen_on;
  int gen_mode;
  int gen_rate;
  int gen_fp_chance;
  int gen_warp_low;
  int gen_warp_high;
  int gen_reg_low;
  int gen_reg_high;
  int gen_src_chance [3];
  int gen_dep_chance;
  int gen_bank;
  int gen_cap;
  int gen_background;

  // Scoreboard of results not yet transferred
  logic pending [RF_SIZE];

  // Directed operations, issued in order, each not before its cycle
  op_t  directed_op     [DIRECTED];
  int   directed_issued [DIRECTED];
  int   directed_from   [DIRECTED];
  int   directed_head;
  int   directed_tail;

  op_t  offer;
  logic offering;
  int   offer_directed;
  logic [15:0] sequence_tag;
  int   rotation;
  int   issued;
  int   issued_fp;
  int   issued_sfu;
  int   offer_cycle;
  logic offer_same;
  int   same_cycle_fp;
  int   same_cycle_sfu;
  int   held_by_sfw_ready;
  int   last_issue_cycle;

  initial begin
    gen_on         = 0;
    gen_mode       = MODE_RANDOM;
    gen_rate       = 100;
    gen_fp_chance  = 100;
    gen_warp_low   = 0;
    gen_warp_high  = WARPS - 1;
    gen_reg_low    = 0;
    gen_reg_high   = REGS - 1;
    gen_src_chance[0] = 100;
    gen_src_chance[1] = 100;
    gen_src_chance[2] = 100;
    gen_dep_chance = 0;
    gen_bank       = 0;
    gen_cap        = 64;
    gen_background = 0;
    for (int i = 0; i < RF_SIZE; i++) pending[i] = 1'b0;
    for (int i = 0; i < DIRECTED; i++) begin
      directed_issued[i] = -1;
      directed_from[i]   = 0;
    end
    directed_head  = 0;
    directed_tail  = 0;
    offer          = '0;
    offering       = 1'b0;
    offer_directed = -1;
    sequence_tag   = '0;
    rotation       = 0;
    issued         = 0;
    issued_fp      = 0;
    issued_sfu     = 0;
    offer_cycle    = -1;
    offer_same     = 1'b0;
    same_cycle_fp  = 0;
    same_cycle_sfu = 0;
    held_by_sfw_ready = 0;
    last_issue_cycle  = -1;
    issue_valid    = 1'b0;
    issue_op       = '0;
  end

  // Tags keep control words unique among operations in flight
  function automatic op_t with_tag(op_t op);
    op_t value;
    value = op;
    sequence_tag++;
    if (value.unit) value.opcode[5:0] = sequence_tag[5:0];
    else            value.modifier[13:0] = sequence_tag[13:0];
    return value;
  endfunction

  function automatic int enqueue(op_t op, output op_t queued);
    return enqueue_from(op, 0, queued);
  endfunction

  function automatic int enqueue_from(op_t op, int from, output op_t queued);
    int index;
    index = directed_tail;
    queued = with_tag(op);
    directed_op[index % DIRECTED]     = queued;
    directed_issued[index % DIRECTED] = -1;
    directed_from[index % DIRECTED]   = from;
    directed_tail++;
    return index;
  endfunction

  function automatic int issued_cycle(int index);
    return directed_issued[index % DIRECTED];
  endfunction

  // Issue rule of the scheduler, with this cycle's writeback transfers
  function automatic logic written_now(logic [9:0] address);
    return (fpw_valid === 1'b1 && !core_sure_reset && fpw_reg == address) ||
           (sfw_valid && sfw_ready === 1'b1 && !core_sure_reset && sfw_reg == address);
  endfunction

  function automatic logic free_now(logic [9:0] address);
    return !pending[address] || written_now(address);
  endfunction

  function automatic logic allowed(op_t op);
    logic ok;
    ok = free_now({op.warp, op.dest});
    if (op.a_valid) ok = ok && free_now({op.warp, op.src_a});
    if (!op.unit) begin
      if (op.b_valid) ok = ok && free_now({op.warp, op.src_b});
      if (op.c_valid) ok = ok && free_now({op.warp, op.src_c});
    end
    return ok;
  endfunction

  function automatic logic waits_on_sfw(op_t op);
    logic [9:0] address;
    address = sfw_reg;
    if (!(sfw_valid && sfw_ready !== 1'b1) || !pending[address]) return 1'b0;
    return ({op.warp, op.dest} == address) ||
           (op.a_valid && {op.warp, op.src_a} == address) ||
           (!op.unit && op.b_valid && {op.warp, op.src_b} == address) ||
           (!op.unit && op.c_valid && {op.warp, op.src_c} == address);
  endfunction

  function automatic logic uses_now(op_t op);
    logic [9:0] address;
    logic       hit;
    hit = 1'b0;
    for (int port = 0; port < 2; port++) begin
      if (port == 0 && !(fpw_valid === 1'b1 && !core_sure_reset)) continue;
      if (port == 1 && !(sfw_valid && sfw_ready === 1'b1 && !core_sure_reset)) continue;
      address = (port == 0) ? fpw_reg : sfw_reg;
      if (!pending[address]) continue;
      if (op.a_valid && {op.warp, op.src_a} == address) hit = 1'b1;
      if (!op.unit && op.b_valid && {op.warp, op.src_b} == address) hit = 1'b1;
      if (!op.unit && op.c_valid && {op.warp, op.src_c} == address) hit = 1'b1;
    end
    return hit;
  endfunction

  // Random operations
  function automatic logic [5:0] pick_reg();
    return 6'($urandom_range(gen_reg_high, gen_reg_low));
  endfunction

  function automatic op_t random_op();
    op_t op;
    logic [1:0] bank_a, bank_b, bank_c, bank_d;
    op = op_t'({$urandom(), $urandom()});
    op.warp = 4'($urandom_range(gen_warp_high, gen_warp_low));
    op.unit = 1'(!percent(gen_fp_chance));
    case (gen_mode)
      MODE_PEAK, MODE_ONEBANK: begin
        if (gen_mode == MODE_PEAK) begin
          bank_a = 2'(rotation);
          bank_b = 2'(rotation + 1);
          bank_c = 2'(rotation + 2);
          bank_d = 2'(rotation + 3);
        end else begin
          op.warp = {2'($urandom()), 2'b00};
          bank_a = 2'd0;
          bank_b = 2'd1;
          bank_c = 2'd2;
          bank_d = 2'd3;
        end
        op.unit    = 1'b0;
        op.a_valid = 1'b1;
        op.b_valid = 1'b1;
        op.c_valid = 1'b1;
        op.src_a   = reg_in_bank(op.warp, bank_a, 4'($urandom()));
        op.src_b   = reg_in_bank(op.warp, bank_b, 4'($urandom()));
        op.src_c   = reg_in_bank(op.warp, bank_c, 4'($urandom()));
        op.dest    = reg_in_bank(op.warp, bank_d, 4'($urandom()));
      end
      MODE_HAMMER: begin
        logic [3:0] row_a, row_b, row_c;
        row_a = 4'($urandom());
        row_b = 4'(row_a + 1 + $urandom_range(6, 0));
        row_c = 4'(row_b + 1 + $urandom_range(6, 0));
        op.unit    = 1'b0;
        op.a_valid = 1'b1;
        op.b_valid = 1'b1;
        op.c_valid = 1'b1;
        op.src_a   = reg_in_bank(op.warp, 2'(gen_bank), row_a);
        op.src_b   = reg_in_bank(op.warp, 2'(gen_bank), row_b);
        op.src_c   = reg_in_bank(op.warp, 2'(gen_bank), row_c);
        op.dest    = reg_in_bank(op.warp, 2'(gen_bank + 1 + $urandom_range(2, 0)), 4'($urandom()));
      end
      // Fixed reads of one bank, set by rotation alone, so that a run of
      // these ops does not depend on the random seed. The destinations
      // stay out of that bank and do not repeat within a run.
      MODE_SERIES: begin
        logic [3:0] row;
        op.warp    = 4'(gen_warp_low + rotation % (gen_warp_high - gen_warp_low + 1));
        row        = 4'(rotation);
        op.unit    = 1'b0;
        op.a_valid = 1'b1;
        op.b_valid = 1'b1;
        op.c_valid = 1'b1;
        op.src_a   = reg_in_bank(op.warp, 2'(gen_bank), row);
        op.src_b   = reg_in_bank(op.warp, 2'(gen_bank), 4'(row + 5));
        op.src_c   = reg_in_bank(op.warp, 2'(gen_bank), 4'(row + 10));
        op.dest    = reg_in_bank(op.warp, 2'(gen_bank + 1 + (rotation / 8) % 3), 4'(rotation / 24));
      end
      default: begin
        op.src_a   = pick_reg();
        op.src_b   = pick_reg();
        op.src_c   = pick_reg();
        op.dest    = pick_reg();
        op.a_valid = 1'(percent(gen_src_chance[0]));
        op.b_valid = 1'(percent(gen_src_chance[1]));
        op.c_valid = 1'(percent(gen_src_chance[2]));
        if (gen_dep_chance > 0 && percent(gen_dep_chance) != 0) begin
          logic [9:0] address;
          logic       found;
          found = 1'b0;
          if (fpw_valid === 1'b1 && !core_sure_reset && pending[fpw_reg]) begin
            address = fpw_reg;
            found   = 1'b1;
          end
          if (sfw_valid && sfw_ready === 1'b1 && !core_sure_reset && pending[sfw_reg] &&
              (!found || percent(50) != 0)) begin
            address = sfw_reg;
            found   = 1'b1;
          end
          if (found) begin
            op.warp = address[9:6];
            case ($urandom_range(3, 0))
              0: begin op.src_a = address[5:0]; op.a_valid = 1'b1; end
              1: begin op.src_b = address[5:0]; op.b_valid = 1'b1; end
              2: begin op.src_c = address[5:0]; op.c_valid = 1'b1; end
              default: op.dest = address[5:0];
            endcase
          end
        end
      end
    endcase
    return op;
  endfunction

  // Transfers of the cycle
  always @(negedge clk) begin
    if (core_reset_start) begin
      for (int i = 0; i < RF_SIZE; i++) pending[i] = 1'b0;
    end
    if (!core_sure_reset) begin
      if (fpw_valid === 1'b1) pending[fpw_reg] = 1'b0;
      if (sfw_valid && sfw_ready === 1'b1) pending[sfw_reg] = 1'b0;
      if (issue_valid && issue_ready === 1'b1) begin
        pending[{offer.warp, offer.dest}] = 1'b1;
        offering = 1'b0;
        issued++;
        if (offer.unit) issued_sfu++;
        else            issued_fp++;
        last_issue_cycle = cycle;
        if (offer_same && offer_cycle == cycle) begin
          if (offer.unit) same_cycle_sfu++;
          else            same_cycle_fp++;
        end
        if (offer_directed >= 0) begin
          directed_issued[offer_directed % DIRECTED] = cycle;
          directed_head++;
        end
      end
    end
  end

  // Offer an operation; an offer holds until it is taken
  always @(posedge clk) begin
    #(DRIVE_LATE);
    if (!offering) begin
      op_t candidate;
      if (directed_head != directed_tail) begin
        candidate = directed_op[directed_head % DIRECTED];
        if (cycle >= directed_from[directed_head % DIRECTED] && allowed(candidate)) begin
          offer          = candidate;
          offering       = 1'b1;
          offer_directed = directed_head;
        end else if (waits_on_sfw(candidate)) begin
          held_by_sfw_ready++;
        end
      end
      if (!offering && gen_on != 0 && (directed_head == directed_tail || gen_background != 0) &&
          block_ops < gen_cap && percent(gen_rate) != 0) begin
        for (int attempt = 0; attempt < 24 && !offering; attempt++) begin
          candidate = random_op();
          if (allowed(candidate)) begin
            offer          = with_tag(candidate);
            offering       = 1'b1;
            offer_directed = -1;
            rotation++;
          end
        end
      end
      offer_cycle = cycle;
      offer_same  = offering && uses_now(offer);
    end
    issue_valid = offering;
    issue_op    = offering ? 64'(offer) : {$urandom(), $urandom()};
  end

endmodule
