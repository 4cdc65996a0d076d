// ===========================================================================
// malmesbury_oc_tb.sv: self-checking testbench of malmesbury_oc
// ===========================================================================

`timescale 1ns/1ps

module malmesbury_oc_tb;
  import oc_bench_pkg::*;

  localparam logic [5:0]  RING_NODE    = 6'd1;
  localparam logic [15:0] ID_VALUE     = 16'h4F10 + 16'(COLLECTORS);
  localparam logic [15:0] COLL_EN_ALL  = 16'((1 << COLLECTORS) - 1);

  // Configuration registers
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_COLL_EN      = 8'h01;
  localparam logic [7:0] ADDR_WR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_WR_WAIT      = 8'h03;
  localparam logic [7:0] ADDR_SFU_WAIT     = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h05;
  localparam logic [7:0] ADDR_READ_WAIT    = 8'h06;
  localparam logic [7:0] ADDR_CONFLICT0    = 8'h08;

  localparam int  CORE_RESET_CYCLES = 45;
  localparam int  RING_RESET_CYCLES = 6;
  localparam real RING_PERIOD       = 5.0;
  localparam real RING_DRIVE        = 0.100;

  // =========================================================================
  // Clocks and run settings
  // =========================================================================

  real   clk_period;
  string test_name;
  string book_only;
  int    seed;
  logic  clk;
  logic  ring_clk;
  logic  clk_pause;
  int    cycle;

  initial begin
    string text;
    clk_period = 0.6779;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    test_name = "workload";
    if ($value$plusargs("test=%s", text)) test_name = text;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    book_only = "";
    if ($value$plusargs("book_case=%s", text)) book_only = text;
    void'($urandom(seed));
  end

  initial begin
    clk       = 1'b0;
    clk_pause = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      while (clk_pause) #(clk_period / 2.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // =========================================================================
  // Design
  // =========================================================================

  logic         rst_n;
  logic         ring_rst_n;
  logic         issue_valid;
  logic         issue_ready;
  logic [63:0]  issue_op;
  logic         fpd_valid;
  logic [31:0]  fpd_ctl;
  data_t        fpd_a, fpd_b, fpd_c;
  logic         sfd_valid;
  logic         sfd_ready;
  logic [15:0]  sfd_ctl;
  data_t        sfd_a;
  logic         fpw_valid;
  logic [9:0]   fpw_reg;
  data_t        fpw_data;
  logic         sfw_valid;
  logic         sfw_ready;
  logic [9:0]   sfw_reg;
  data_t        sfw_data;
  logic         l1_in_valid;
  logic [543:0] l1_in_data;
  logic         l1_out_valid;
  logic [543:0] l1_out_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  malmesbury_oc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_op       (issue_op),
    .fpd_valid      (fpd_valid),
    .fpd_ctl        (fpd_ctl),
    .fpd_a          (fpd_a),
    .fpd_b          (fpd_b),
    .fpd_c          (fpd_c),
    .sfd_valid      (sfd_valid),
    .sfd_ready      (sfd_ready),
    .sfd_ctl        (sfd_ctl),
    .sfd_a          (sfd_a),
    .fpw_valid      (fpw_valid),
    .fpw_reg        (fpw_reg),
    .fpw_data       (fpw_data),
    .sfw_valid      (sfw_valid),
    .sfw_ready      (sfw_ready),
    .sfw_reg        (sfw_reg),
    .sfw_data       (sfw_data),
    .l1_in_valid    (l1_in_valid),
    .l1_in_data     (l1_in_data),
    .l1_out_valid   (l1_out_valid),
    .l1_out_data    (l1_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Core reset windows
  // =========================================================================

  // A reset counts from four cycles after rst_n falls (two synchronizer
  // stages, the clearing edge and one spare) until the cycle of its rise.
  logic [15:0] core_history;
  logic        core_sure_reset;
  logic        core_reset_start;
  logic        core_uncertain;
  int          core_release;

  initial begin
    core_history = '1;
    core_release = 0;
  end

  always @(posedge clk) core_history <= {core_history[14:0], rst_n};

  assign core_sure_reset  = (core_history[3:0] == 4'b0);
  assign core_reset_start = core_sure_reset && core_history[4];
  assign core_uncertain   = !core_sure_reset && (core_history[7:0] != 8'hFF || !rst_n);

  always @(negedge clk) if (rst_n && !core_history[0]) core_release = cycle;

  // =========================================================================
  // Models
  // =========================================================================

  int block_ops;

  oc_issue_model u_issue (
    .clk              (clk),
    .cycle            (cycle),
    .core_sure_reset  (core_sure_reset),
    .core_reset_start (core_reset_start),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_op         (issue_op),
    .fpw_valid        (fpw_valid),
    .fpw_reg          (fpw_reg),
    .sfw_valid        (sfw_valid),
    .sfw_ready        (sfw_ready),
    .sfw_reg          (sfw_reg),
    .block_ops        (block_ops)
  );

  oc_fp_pipe u_fp (
    .clk             (clk),
    .cycle           (cycle),
    .core_sure_reset (core_sure_reset),
    .fpd_valid       (fpd_valid),
    .fpd_ctl         (fpd_ctl),
    .fpd_a           (fpd_a),
    .fpd_b           (fpd_b),
    .fpd_c           (fpd_c),
    .fpw_valid       (fpw_valid),
    .fpw_reg         (fpw_reg),
    .fpw_data        (fpw_data)
  );

  oc_sfu_model u_sfu (
    .clk              (clk),
    .cycle            (cycle),
    .core_sure_reset  (core_sure_reset),
    .core_reset_start (core_reset_start),
    .sfd_valid        (sfd_valid),
    .sfd_ctl          (sfd_ctl),
    .sfd_a            (sfd_a),
    .sfd_ready        (sfd_ready),
    .sfw_valid        (sfw_valid),
    .sfw_ready        (sfw_ready),
    .sfw_reg          (sfw_reg),
    .sfw_data         (sfw_data)
  );

  oc_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  oc_ref_model u_ref (
    .clk              (clk),
    .cycle            (cycle),
    .rst_n            (rst_n),
    .core_sure_reset  (core_sure_reset),
    .core_reset_start (core_reset_start),
    .core_uncertain   (core_uncertain),
    .core_release     (core_release),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_op         (issue_op),
    .fpd_valid        (fpd_valid),
    .fpd_ctl          (fpd_ctl),
    .fpd_a            (fpd_a),
    .fpd_b            (fpd_b),
    .fpd_c            (fpd_c),
    .sfd_valid        (sfd_valid),
    .sfd_ready        (sfd_ready),
    .sfd_ctl          (sfd_ctl),
    .sfd_a            (sfd_a),
    .fpw_valid        (fpw_valid),
    .fpw_reg          (fpw_reg),
    .fpw_data         (fpw_data),
    .sfw_valid        (sfw_valid),
    .sfw_ready        (sfw_ready),
    .sfw_reg          (sfw_reg),
    .sfw_data         (sfw_data),
    .l1_in_valid      (l1_in_valid),
    .l1_in_data       (l1_in_data),
    .l1_out_valid     (l1_out_valid),
    .l1_out_data      (l1_out_data),
    .block_ops        (block_ops)
  );

  // Load-return and scan inputs
  int l1_chance;

  initial begin
    l1_chance   = 0;
    l1_in_valid = 1'b0;
    l1_in_data  = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  always @(posedge clk) begin
    #(DRIVE_EARLY);
    l1_in_valid = 1'(percent(l1_chance));
    for (int i = 0; i < 17; i++) l1_in_data[i*32 +: 32] = $urandom();
    scan_in = 16'($urandom());
  end

  // =========================================================================
  // Port events by control word and register
  // =========================================================================

  int    fp_dispatch_at  [logic [31:0]];
  data_t fp_dispatch_a   [logic [31:0]];
  int    sfu_offer_at    [logic [15:0]];
  logic  sfw_ready_at    [256];
  int    fpw_at          [RF_SIZE];
  int    sfw_at          [RF_SIZE];
  int    sfw_refused     [RF_SIZE];
  int    first_issue_after_release;
  int    first_sfw_after_release;
  int    fp_dispatch_total;

  initial begin
    for (int i = 0; i < RF_SIZE; i++) begin
      fpw_at[i]      = -1;
      sfw_at[i]      = -1;
      sfw_refused[i] = 0;
    end
    for (int i = 0; i < 256; i++) sfw_ready_at[i] = 1'b0;
    first_issue_after_release = -1;
    first_sfw_after_release   = -1;
    fp_dispatch_total         = 0;
  end

  always @(negedge clk) begin
    if (!core_sure_reset) begin
      if (fpd_valid === 1'b1) begin
        fp_dispatch_at[fpd_ctl] = cycle;
        fp_dispatch_a[fpd_ctl]  = fpd_a;
        fp_dispatch_total++;
      end
      if (sfd_valid === 1'b1 && !sfu_offer_at.exists(sfd_ctl)) sfu_offer_at[sfd_ctl] = cycle;
      if (fpw_valid === 1'b1) fpw_at[fpw_reg] = cycle;
      if (sfw_valid === 1'b1 && sfw_ready === 1'b1) sfw_at[sfw_reg] = cycle;
      if (sfw_valid === 1'b1 && sfw_ready !== 1'b1) sfw_refused[sfw_reg]++;
      sfw_ready_at[cycle % 256] = (sfw_ready === 1'b1);
      if (issue_valid === 1'b1 && issue_ready === 1'b1 && first_issue_after_release < 0)
        first_issue_after_release = cycle;
      if (sfw_valid === 1'b1 && sfw_ready === 1'b1 && first_sfw_after_release < 0)
        first_sfw_after_release = cycle;
    end
  end

  // =========================================================================
  // Errors and the end of a run
  // =========================================================================

  int  tb_errors;
  int  fail_countdown;
  logic finished;

  initial begin
    tb_errors      = 0;
    fail_countdown = -1;
    finished       = 1'b0;
  end

  function automatic int total_errors();
    return tb_errors + u_ref.errors + u_ring.errors + u_sfu.errors + u_fp.errors;
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      tb_errors++;
      $display("ERROR [cycle %0d] %s", cycle, message);
    end
  endtask

  task automatic end_fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("bench: %s, %0d errors (test %s, bench %0d, reference %0d, ring %0d, SFU %0d, FP %0d)",
               reason, total_errors(), test_name, tb_errors, u_ref.errors, u_ring.errors, u_sfu.errors,
               u_fp.errors);
      $display("BENCH FAIL");
      $error("bench failed");
      $finish;
    end
  endtask

  // A failing run goes on for a few cycles to show what follows
  always @(posedge clk) begin
    if (!finished) begin
      if (fail_countdown < 0 && total_errors() != 0) fail_countdown = 40;
      if (fail_countdown > 0) fail_countdown--;
      if (fail_countdown == 0) end_fail("mismatch");
    end
  end

  // Watchdog in simulated time
  initial begin
    #(400_000.0);
    end_fail("watchdog: the run did not finish");
  end

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The block and the models hold no work
  logic quiet;

  always @(negedge clk) begin
    #(0.002);
    quiet = block_ops == 0 && !u_issue.offering && u_issue.directed_tail == u_issue.directed_head &&
            u_fp.in_flight == 0 && u_sfu.outstanding == 0 && u_sfu.direct_left == 0;
  end

  task automatic wait_until_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    step(2);
    while (!quiet) begin
      step(1);
      waited++;
      if (waited == limit) begin
        check(1'b0, $sformatf("%s: block not empty after %0d cycles (ops %0d, offer %0b, directed %0d, FP %0d, SFU %0d, direct %0d)",
                              what, limit, block_ops, u_issue.offering, u_issue.directed_tail - u_issue.directed_head,
                              u_fp.in_flight, u_sfu.outstanding, u_sfu.direct_left));
        end_fail("drain time-out");
      end
    end
  endtask

  task automatic drain(input string what);
    u_issue.gen_on = 0;
    wait_until_quiet(20000, what);
    step(60);
  endtask

  // =========================================================================
  // Ring accesses
  // =========================================================================

  // One process makes every register access, so that its code is built once
  logic        server_write;
  logic [5:0]  server_node;
  logic [7:0]  server_address;
  logic [15:0] server_data;
  logic [15:0] server_value;
  int          server_kind;
  int          server_requests;
  int          server_done;
  int          ring_kind;

  initial begin
    server_requests = 0;
    server_done     = 0;
    server_write    = 1'b0;
    server_node     = '0;
    server_address  = '0;
    server_data     = '0;
    server_value    = '0;
    server_kind     = 0;
    forever begin
      wait (server_requests != server_done);
      u_ring.access(server_write, server_node, server_address, server_data, server_kind, server_value);
      server_done++;
    end
  end

  task automatic ring_access(input logic write, input logic [5:0] node, input logic [7:0] address,
                             input logic [15:0] data, output int kind, output logic [15:0] value);
    server_write   = write;
    server_node    = node;
    server_address = address;
    server_data    = data;
    server_requests++;
    wait (server_done == server_requests);
    kind  = server_kind;
    value = server_value;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    int kind;
    ring_access(1'b0, RING_NODE, address, 16'($urandom()), kind, value);
    ring_kind = kind;
    check(kind == KIND_RESPONSE, $sformatf("read of register %h: no response (outcome %0d)", address, kind));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    int          kind;
    logic [15:0] value;
    ring_access(1'b1, RING_NODE, address, data, kind, value);
    ring_kind = kind;
    check(kind == KIND_RESPONSE, $sformatf("write of register %h: no response (outcome %0d)", address, kind));
    check(value === data, $sformatf("write of register %h: response carries %h, not the data %h", address, value, data));
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_COLL_EN, COLL_EN_ALL, what);
    reg_expect(ADDR_WR_THRESHOLD, 16'd2, what);
    reg_expect(ADDR_WR_WAIT, 16'd4, what);
    reg_expect(ADDR_SFU_WAIT, 16'd8, what);
    reg_expect(ADDR_STATUS, 16'd0, what);
    reg_expect(ADDR_READ_WAIT, 16'd8, what);
    for (int bank = 0; bank < 4; bank++) reg_expect(ADDR_CONFLICT0 + 8'(bank), 16'd0, what);
  endtask

  task automatic clear_counters();
    for (int bank = 0; bank < 4; bank++) reg_write(ADDR_CONFLICT0 + 8'(bank), 16'($urandom()));
  endtask

  task automatic check_status(input string what);
    reg_expect(ADDR_STATUS, {15'd0, u_ref.fp_error_expected}, {what, ": STATUS"});
  endtask

  // =========================================================================
  // Operations
  // =========================================================================

  function automatic op_t fp_op(input int warp, input int dest, input int a, input int b, input int c);
    op_t op;
    op = op_t'({$urandom(), $urandom()});
    op.unit    = 1'b0;
    op.warp    = 4'(warp);
    op.dest    = 6'(dest);
    op.a_valid = (a >= 0);
    op.b_valid = (b >= 0);
    op.c_valid = (c >= 0);
    op.src_a   = (a >= 0) ? 6'(a) : 6'($urandom());
    op.src_b   = (b >= 0) ? 6'(b) : 6'($urandom());
    op.src_c   = (c >= 0) ? 6'(c) : 6'($urandom());
    return op;
  endfunction

  function automatic op_t sfu_op(input int warp, input int dest, input int a);
    op_t op;
    op = op_t'({$urandom(), $urandom()});
    op.unit    = 1'b1;
    op.warp    = 4'(warp);
    op.dest    = 6'(dest);
    op.a_valid = (a >= 0);
    op.src_a   = (a >= 0) ? 6'(a) : 6'($urandom());
    return op;
  endfunction

  // Register of a warp in a bank
  function automatic int in_bank(input int warp, input int bank, input int row);
    return int'(reg_in_bank(4'(warp), 2'(bank), 4'(row)));
  endfunction

  task automatic enqueue(input op_t op, output op_t queued, output int ticket);
    ticket = u_issue.enqueue(op, queued);
  endtask

  task automatic wait_issued(input int ticket, output int at);
    int waited;
    waited = 0;
    while (u_issue.issued_cycle(ticket) < 0) begin
      step(1);
      waited++;
      if (waited == 5000) begin
        check(1'b0, $sformatf("directed op %0d was not issued", ticket));
        end_fail("issue time-out");
      end
    end
    at = u_issue.issued_cycle(ticket);
  endtask

  task automatic wait_fp_dispatch(input op_t op, output int at);
    int waited;
    waited = 0;
    while (!fp_dispatch_at.exists(fp_control(op))) begin
      step(1);
      waited++;
      if (waited == 5000) begin
        check(1'b0, $sformatf("FP op %h was not dispatched", op));
        end_fail("dispatch time-out");
      end
    end
    at = fp_dispatch_at[fp_control(op)];
  endtask

  task automatic wait_sfu_dispatch(input op_t op, output int at);
    int waited;
    waited = 0;
    while (!sfu_offer_at.exists(sfu_control(op))) begin
      step(1);
      waited++;
      if (waited == 5000) begin
        check(1'b0, $sformatf("SFU op %h was not dispatched", op));
        end_fail("dispatch time-out");
      end
    end
    at = sfu_offer_at[sfu_control(op)];
  endtask

  task automatic run_op(input op_t op, output op_t queued, output int issued_at, output int dispatched_at);
    int ticket;
    enqueue(op, queued, ticket);
    wait_issued(ticket, issued_at);
    if (queued.unit) wait_sfu_dispatch(queued, dispatched_at);
    else             wait_fp_dispatch(queued, dispatched_at);
  endtask

  // =========================================================================
  // Common sequences
  // =========================================================================

  task automatic traffic_defaults();
    u_issue.gen_on            = 0;
    u_issue.gen_mode          = 0;
    u_issue.gen_rate          = 100;
    u_issue.gen_fp_chance     = 100;
    u_issue.gen_warp_low      = 0;
    u_issue.gen_warp_high     = WARPS - 1;
    u_issue.gen_reg_low       = 0;
    u_issue.gen_reg_high      = REGS - 1;
    u_issue.gen_src_chance[0] = 100;
    u_issue.gen_src_chance[1] = 100;
    u_issue.gen_src_chance[2] = 100;
    u_issue.gen_dep_chance    = 0;
    u_issue.gen_cap           = 64;
    u_issue.gen_background    = 0;
    u_sfu.ready_chance        = 100;
    u_sfu.valid_chance        = 100;
    u_sfu.latency_min         = 1;
    u_sfu.latency_max         = 1;
    u_sfu.hold_results        = 0;
  endtask

  task automatic mixed_traffic(input int warp_high, input int reg_high);
    traffic_defaults();
    u_issue.gen_fp_chance     = 70;
    u_issue.gen_warp_high     = warp_high;
    u_issue.gen_reg_high      = reg_high;
    u_issue.gen_src_chance[0] = 90;
    u_issue.gen_src_chance[1] = 80;
    u_issue.gen_src_chance[2] = 70;
    u_issue.gen_dep_chance    = 30;
    u_sfu.ready_chance        = 70;
    u_sfu.valid_chance        = 70;
    u_sfu.latency_min         = 1;
    u_sfu.latency_max         = 12;
    u_issue.gen_on            = 1;
  endtask

  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    step(60);
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE_EARLY);
    rst_n = 1'b1;
    step(8);
    u_ring.idle(4);
  endtask

  // Writes of every register through the SFU port
  task automatic preload(input int warp_low, input int warp_high);
    for (int warp = warp_low; warp <= warp_high; warp++)
      for (int register = 0; register < REGS; register++)
        u_sfu.push_direct({4'(warp), 6'(register)}, random_data(), 0);
    wait_until_quiet(20000, "preload");
    step(40);
  endtask

  // Consecutive SFU writes go to rotating banks of an idle block. Every bank
  // has a free entry, so the skid buffer empties in the cycle after each
  // transfer, and sfw_ready is low in exactly that cycle.
  task automatic sfu_write_stream(input int writes);
    int refused, first, last;
    refused = 0;
    for (int i = 0; i < RF_SIZE; i++) refused -= sfw_refused[i];
    first = cycle;
    for (int i = 0; i < writes; i++)
      u_sfu.push_direct({4'(i / REGS), 6'(i % REGS)}, random_data(), 0);
    wait_until_quiet(20000, "SFU write stream");
    last = sfw_at[10'(writes - 1)];
    for (int i = 0; i < RF_SIZE; i++) refused += sfw_refused[i];
    $display("CASE %0d SFU writes to rotating banks: taken in %0d cycles, sfw_ready low in %0d", writes,
             last - first, refused);
    check(refused == writes - 1,
          $sformatf("sfw_ready low in %0d cycles of %0d SFU writes to rotating banks of an idle block, expected one a write",
                    refused, writes));
    check(last - first <= 2 * writes,
          $sformatf("%0d SFU writes to an idle block took %0d cycles, more than two a write", writes, last - first));
    step(40);
  endtask

  task automatic reload_unknown();
    for (int i = 0; i < RF_SIZE; i++)
      if (!u_ref.rf_known[i]) u_sfu.push_direct(10'(i), random_data(), 0);
    wait_until_quiet(20000, "reload");
    step(40);
  endtask

  // Reads of every register, each op rewriting its first source
  task automatic audit();
    op_t queued;
    int  ticket;
    for (int warp = 0; warp < WARPS; warp++)
      for (int register = 0; register < REGS; register += 3)
        enqueue(fp_op(warp, register, register, register + 1, (register + 2 < REGS) ? register + 2 : -1),
                queued, ticket);
    wait_until_quiet(20000, "audit");
    step(40);
  endtask

  task automatic measure_rate(input int warmup, input int window, output real rate);
    int start;
    step(warmup);
    start = u_ref.fp_dispatches;
    step(window);
    rate = real'(u_ref.fp_dispatches - start) / real'(window);
  endtask

  task automatic finish_run();
    drain("end of run");
    audit();
    check_status("end of run");
    $display("bench: %0d issued (%0d FP, %0d SFU), %0d FP and %0d SFU dispatches, %0d operands checked, %0d unknown, %0d zero",
             u_issue.issued, u_issue.issued_fp, u_issue.issued_sfu, u_ref.fp_dispatches, u_ref.sfu_transfers,
             u_ref.checked_operands, u_ref.unchecked_operands, u_ref.zero_operands);
    $display("bench: issue to dispatch %0d to %0d cycles, %0d FP and %0d SFU issues in the cycle of their producer's writeback, %0d load-return words",
             u_ref.min_latency, u_ref.max_latency, u_issue.same_cycle_fp, u_issue.same_cycle_sfu, u_ref.l1_words);
    step(20);
    if (total_errors() != 0) end_fail("mismatch");
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // =========================================================================
  // Configuration helpers
  // =========================================================================

  task automatic set_write_policy(input int threshold, input int wait_cycles, input int sfu_wait);
    reg_write(ADDR_WR_THRESHOLD, 16'(threshold));
    reg_write(ADDR_WR_WAIT, 16'(wait_cycles));
    reg_write(ADDR_SFU_WAIT, 16'(sfu_wait));
  endtask

  task automatic set_read_wait(input int wait_cycles);
    reg_write(ADDR_READ_WAIT, 16'(wait_cycles));
  endtask

  task automatic core_reset_cycles(output int cycles);
    cycles = CORE_RESET_CYCLES;
    if (real'(cycles) * clk_period < 30.0) cycles = int'(30.0 / clk_period) + 1;
  endtask

  // Release the core reset with an operation and an SFU write waiting, and
  // check that both are taken within four cycles
  task automatic release_core_with_traffic(input string what);
    op_t queued;
    int  ticket;
    int  warp;
    warp = 15;
    u_issue.gen_on   = 0;
    u_issue.offering = 1'b0;
    enqueue(fp_op(warp, in_bank(warp, 3, 9), in_bank(warp, 0, 9), in_bank(warp, 1, 9), in_bank(warp, 2, 9)),
            queued, ticket);
    u_sfu.push_direct({4'(warp), 6'(in_bank(warp, 3, 10))}, random_data(), 0);
    first_issue_after_release = -1;
    first_sfw_after_release   = -1;
    @(posedge clk);
    #(DRIVE_EARLY);
    rst_n = 1'b1;
    step(12);
    check(first_issue_after_release > core_release && first_issue_after_release <= core_release + 4,
          $sformatf("%s: the waiting operation was taken in cycle %0d, the reset ended in cycle %0d",
                    what, first_issue_after_release, core_release));
    check(first_sfw_after_release > core_release && first_sfw_after_release <= core_release + 4,
          $sformatf("%s: the waiting SFU write was taken in cycle %0d, the reset ended in cycle %0d",
                    what, first_sfw_after_release, core_release));
  endtask

  task automatic wait_fp_busy();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #(0.005);
      waited++;
    end while (!(fpd_valid === 1'b1 && u_fp.in_flight > 0) && waited < 5000);
    check(waited < 5000, "no FP dispatch to reset against");
  endtask

  // =========================================================================
  // Workload and throughput
  // =========================================================================

  task automatic run_workload(input int two);
    real rate;
    real start_ns, end_ns;
    preload(0, WARPS - 1);
    if (two != 0) begin
      reg_write(ADDR_COLL_EN, 16'h0003);
      reg_expect(ADDR_COLL_EN, 16'h0003, "two collectors");
    end else begin
      reg_write(ADDR_COLL_EN, 16'h000F);
      reg_expect(ADDR_COLL_EN, 16'h000F, "four collectors");
    end
    traffic_defaults();
    l1_chance      = 40;
    u_issue.gen_on = 1;
    step(300);
    start_ns = $realtime;
    measure_rate(0, 4000, rate);
    end_ns = $realtime;
    u_issue.gen_on = 0;
    l1_chance      = 0;
    $display("bench: %0d operations issued in the cycle of their producer's writeback", u_issue.same_cycle_fp);
    if (two != 0) begin
      $display("FIGURE fma_rate_two %0.3f", rate);
    end else begin
      $display("FIGURE fma_rate %0.3f", rate);
      $display("FIGURE workload_window_start_ns %0.1f", start_ns);
      $display("FIGURE workload_window_end_ns %0.1f", end_ns);
    end
  endtask

  task automatic run_peak();
    real rate;
    logic [15:0] value;
    preload(0, WARPS - 1);
    clear_counters();
    traffic_defaults();
    u_issue.gen_mode = 1;
    u_issue.gen_on   = 1;
    measure_rate(200, 2000, rate);
    $display("FIGURE peak_rate %0.3f", rate);
    drain("rotating banks");
    for (int bank = 0; bank < 4; bank++) begin
      reg_read(ADDR_CONFLICT0 + 8'(bank), value);
      $display("bench: rotating banks, CONFLICT%0d %0d", bank, value);
    end
    traffic_defaults();
    u_issue.gen_mode = 2;
    u_issue.gen_on   = 1;
    measure_rate(200, 2000, rate);
    $display("FIGURE single_bank_dest_rate %0.3f", rate);
    drain("one destination bank");
    traffic_defaults();
  endtask

  // =========================================================================
  // Latency
  // =========================================================================

  task automatic run_latency();
    op_t queued, producer, consumer;
    int  issued_at, dispatched_at, ticket, consumer_ticket, written_at;
    logic [15:0] value;
    sfu_write_stream(RF_SIZE);
    clear_counters();

    run_op(fp_op(0, 3, 0, 1, 2), queued, issued_at, dispatched_at);
    $display("FIGURE issue_to_dispatch_cycles %0d", dispatched_at - issued_at);
    check(dispatched_at - issued_at == PIPE_CYCLES,
          $sformatf("idle FP issue to dispatch took %0d cycles", dispatched_at - issued_at));

    run_op(sfu_op(1, 9, 4), queued, issued_at, dispatched_at);
    $display("CASE idle SFU issue to dispatch: %0d cycles", dispatched_at - issued_at);
    check(dispatched_at - issued_at == PIPE_CYCLES,
          $sformatf("idle SFU issue to dispatch took %0d cycles", dispatched_at - issued_at));

    // sfd_valid does not wait for sfd_ready, and holds until the transfer
    u_sfu.ready_chance = 0;
    run_op(sfu_op(1, 10, 4), queued, issued_at, dispatched_at);
    check(dispatched_at - issued_at == PIPE_CYCLES,
          $sformatf("SFU dispatch with sfd_ready low took %0d cycles", dispatched_at - issued_at));
    step(12);
    check(sfd_valid === 1'b1 && sfd_ctl === sfu_control(queued), "sfd_valid did not hold while sfd_ready was low");
    u_sfu.ready_chance = 100;
    step(4);
    check(sfd_valid === 1'b0, "sfd_valid still high after the transfer");
    $display("CASE SFU dispatch held 12 cycles by sfd_ready");

    run_op(fp_op(0, 7, 5, 5, 6), queued, issued_at, dispatched_at);
    $display("CASE repeated source r5 x r5 + r6: %0d cycles", dispatched_at - issued_at);
    check(dispatched_at - issued_at == PIPE_CYCLES,
          $sformatf("r5 x r5 + r6 took %0d cycles", dispatched_at - issued_at));

    run_op(fp_op(0, 11, 5, 5, 5), queued, issued_at, dispatched_at);
    $display("CASE one source in all three slots: %0d cycles", dispatched_at - issued_at);
    check(dispatched_at - issued_at == PIPE_CYCLES,
          $sformatf("r5 x r5 + r5 took %0d cycles", dispatched_at - issued_at));

    run_op(fp_op(3, 40, -1, in_bank(3, 2, 4), -1), queued, issued_at, dispatched_at);
    check(dispatched_at - issued_at == PIPE_CYCLES,
          $sformatf("single source B took %0d cycles", dispatched_at - issued_at));

    // Bank conflicts
    drain("latency");
    run_op(fp_op(2, in_bank(2, 3, 1), in_bank(2, 0, 0), in_bank(2, 0, 1), in_bank(2, 1, 0)),
           queued, issued_at, dispatched_at);
    $display("CASE two sources in one bank: %0d cycles", dispatched_at - issued_at);
    check(dispatched_at - issued_at == PIPE_CYCLES + 1,
          $sformatf("two sources in one bank took %0d cycles", dispatched_at - issued_at));
    run_op(fp_op(5, in_bank(5, 0, 2), in_bank(5, 1, 0), in_bank(5, 1, 1), in_bank(5, 1, 2)),
           queued, issued_at, dispatched_at);
    $display("CASE three sources in one bank: %0d cycles", dispatched_at - issued_at);
    check(dispatched_at - issued_at == PIPE_CYCLES + 2,
          $sformatf("three sources in one bank took %0d cycles", dispatched_at - issued_at));
    drain("conflict");

    // Writeback to capture, FP producer
    enqueue(fp_op(1, 8, 0, 1, 2), producer, ticket);
    enqueue(fp_op(1, 20, 8, -1, -1), consumer, consumer_ticket);
    wait_issued(consumer_ticket, issued_at);
    wait_fp_dispatch(consumer, dispatched_at);
    written_at = fpw_at[{4'd1, 6'd8}];
    check(written_at == issued_at,
          $sformatf("dependent op issued in cycle %0d, its producer's writeback was in cycle %0d", issued_at, written_at));
    $display("FIGURE writeback_to_capture_cycles %0d", dispatched_at - written_at - 1);
    check(dispatched_at - written_at - 1 >= 3 && dispatched_at - written_at - 1 <= 4,
          $sformatf("FP writeback to capture took %0d cycles", dispatched_at - written_at - 1));

    // Writeback to capture, SFU producer
    u_sfu.latency_min = 3;
    u_sfu.latency_max = 3;
    enqueue(sfu_op(2, 8, 1), producer, ticket);
    enqueue(fp_op(2, 21, 8, -1, -1), consumer, consumer_ticket);
    wait_issued(consumer_ticket, issued_at);
    wait_fp_dispatch(consumer, dispatched_at);
    written_at = sfw_at[{4'd2, 6'd8}];
    check(written_at == issued_at,
          $sformatf("dependent op issued in cycle %0d, its SFU producer's writeback was in cycle %0d", issued_at, written_at));
    $display("CASE SFU writeback to capture: %0d cycles", dispatched_at - written_at - 1);
    check(dispatched_at - written_at - 1 >= 3 && dispatched_at - written_at - 1 <= 4,
          $sformatf("SFU writeback to capture took %0d cycles", dispatched_at - written_at - 1));
    traffic_defaults();

    // A reader a few cycles after the write, while it is on its way
    for (int gap = 1; gap <= 6; gap++) begin
      enqueue(fp_op(6, 30 + gap, 0, 1, 2), producer, ticket);
      wait_issued(ticket, issued_at);
      while (fpw_at[{4'd6, 6'(30 + gap)}] < issued_at) step(1);
      step(gap);
      run_op(fp_op(6, 50 + gap, 30 + gap, -1, 30 + gap), queued, issued_at, dispatched_at);
      $display("CASE reader %0d cycles after the writeback: issue to dispatch %0d cycles", gap, dispatched_at - issued_at);
    end
    drain("latency");

    // Capture in each source slot, FP and SFU producers, every bank. The
    // reader issues with its producer's writeback, so an FP result is
    // granted from the port register in the reader's issue-register cycle.
    for (int bank = 0; bank < 4; bank++)
      for (int slot = 0; slot < 6; slot++) begin
        int    target, expected;
        logic  sfu;
        string producer_unit, slot_name;
        sfu           = slot >= 3;
        producer_unit = sfu ? "SFU" : "FP";
        slot_name     = (slot % 3 == 0) ? "A" : (slot % 3 == 1) ? "B" : "C";
        target        = in_bank(7, bank, 4 + slot);
        expected      = sfu ? PIPE_CYCLES : PIPE_CYCLES - 1;
        if (sfu) enqueue(sfu_op(7, target, -1), producer, ticket);
        else     enqueue(fp_op(7, target, -1, -1, -1), producer, ticket);
        enqueue(fp_op(7, in_bank(7, bank ^ 2, 12 + slot % 3), (slot % 3 == 0) ? target : -1,
                      (slot % 3 == 1) ? target : -1, (slot % 3 == 2) ? target : -1), consumer, consumer_ticket);
        wait_issued(consumer_ticket, issued_at);
        wait_fp_dispatch(consumer, dispatched_at);
        written_at = sfu ? sfw_at[{4'd7, 6'(target)}] : fpw_at[{4'd7, 6'(target)}];
        check(written_at == issued_at,
              $sformatf("reader of w7 r%0d issued in cycle %0d, its producer's writeback was in cycle %0d",
                        target, issued_at, written_at));
        check(dispatched_at - issued_at == expected,
              $sformatf("reader of w7 r%0d (bank %0d) in slot %s, %s producer: issue to dispatch %0d cycles, expected %0d",
                        target, bank, slot_name, producer_unit, dispatched_at - issued_at, expected));
        wait_until_quiet(2000, "capture by slot");
      end
    $display("CASE capture in each slot from FP and SFU writebacks, every bank: checked");
  endtask

  // =========================================================================
  // Mixed traffic
  // =========================================================================

  task automatic run_mixed();
    preload(0, WARPS - 1);
    mixed_traffic(3, 15);
    l1_chance = 50;
    step(5000);
    mixed_traffic(WARPS - 1, REGS - 1);
    u_issue.gen_dep_chance = 50;
    u_sfu.latency_max      = 30;
    step(3000);
    u_issue.gen_on = 0;
    l1_chance      = 0;
    drain("mixed");
    $display("bench: mixed traffic, %0d SFU results refused by sfw_ready", u_issue.held_by_sfw_ready);
  endtask

  // =========================================================================
  // Register ring
  // =========================================================================

  task automatic run_ring();
    logic [15:0] value;
    logic [31:0] frame;
    int          kind, start, first, got;
    op_t         queued;
    int          issued_at, dispatched_at;
    logic [7:0]  unlisted [8];

    check_reset_values("reset values");

    // Read-only and unlisted registers
    reg_write(ADDR_ID, 16'h0000);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    unlisted = '{8'h07, 8'h0C, 8'h0D, 8'h0F, 8'h10, 8'h41, 8'h85, 8'hFF};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 16'hFFFF);
      reg_expect(unlisted[i], 16'h0000, "unlisted address");
    end
    check_reset_values("after writes of unlisted addresses");

    // Writable fields
    reg_write(ADDR_COLL_EN, 16'hFFFF);
    reg_expect(ADDR_COLL_EN, COLL_EN_ALL, "COLL_EN all ones");
    reg_write(ADDR_COLL_EN, 16'hFFF5);
    reg_expect(ADDR_COLL_EN, 16'hFFF5 & COLL_EN_ALL, "COLL_EN 5");
    reg_write(ADDR_COLL_EN, 16'h00EA);
    reg_expect(ADDR_COLL_EN, 16'h00EA & COLL_EN_ALL, "COLL_EN A");
    reg_write(ADDR_COLL_EN, 16'h0000);
    reg_expect(ADDR_COLL_EN, 16'h0000, "COLL_EN 0");
    reg_write(ADDR_COLL_EN, COLL_EN_ALL);
    for (int field = 0; field < 4; field++) begin
      logic [7:0]  address;
      logic [15:0] mask;
      address = (field == 3) ? ADDR_READ_WAIT : ADDR_WR_THRESHOLD + 8'(field);
      mask    = (field == 0) ? 16'h0003 : 16'h000F;
      reg_write(address, 16'hFFFF);
      reg_expect(address, mask, "all ones");
      reg_write(address, 16'hA5A5);
      reg_expect(address, 16'hA5A5 & mask, "pattern A5A5");
      reg_write(address, 16'h5A5A);
      reg_expect(address, 16'h5A5A & mask, "pattern 5A5A");
      reg_write(address, 16'h0000);
      reg_expect(address, 16'h0000, "zero");
    end
    reg_expect(ADDR_COLL_EN, COLL_EN_ALL, "COLL_EN restored");
    reg_write(ADDR_WR_THRESHOLD, 16'd2);
    reg_write(ADDR_WR_WAIT, 16'd4);
    reg_write(ADDR_SFU_WAIT, 16'd8);
    reg_write(ADDR_READ_WAIT, 16'd8);
    reg_write(ADDR_STATUS, 16'hFFFF);
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after a write");

    // Conflict counters, one bank at a time. An op with three sources in
    // three banks leaves nothing ungranted. An op with two sources in a bank
    // followed by an op with one source there leaves the younger op's read
    // ungranted in one cycle, and the older op's second read in one more if
    // each source counts as a request of its own.
    preload(0, WARPS - 1);
    clear_counters();
    for (int bank = 0; bank < 4; bank++) reg_expect(ADDR_CONFLICT0 + 8'(bank), 16'd0, "cleared counter");
    run_op(fp_op(7, in_bank(7, 3, 12), in_bank(7, 0, 3), in_bank(7, 1, 3), in_bank(7, 2, 3)),
           queued, issued_at, dispatched_at);
    drain("counter");
    for (int bank = 0; bank < 4; bank++) reg_expect(ADDR_CONFLICT0 + 8'(bank), 16'd0, "no conflict");
    for (int bank = 0; bank < 4; bank++) begin
      op_t         older, younger;
      int          ticket;
      logic [15:0] counted;
      enqueue(fp_op(7, in_bank(7, bank ^ 2, 12), in_bank(7, bank, 5), in_bank(7, bank, 6), -1), older, ticket);
      enqueue(fp_op(8, in_bank(8, bank ^ 2, 12), -1, in_bank(8, bank, 7), -1), younger, ticket);
      drain("counter");
      for (int other = 0; other < 4; other++) begin
        reg_read(ADDR_CONFLICT0 + 8'(other), value);
        if (other == bank) counted = value;
        if (other == bank)
          check(value == 16'd1 || value == 16'd2,
                $sformatf("CONFLICT%0d is %0d after two collectors met in the bank", other, value));
        else
          check(value == 16'd0, $sformatf("CONFLICT%0d is %0d after a conflict in bank %0d", other, value, bank));
      end
      $display("CASE conflict in bank %0d: counted %0d", bank, counted);
      reg_write(ADDR_CONFLICT0 + 8'(bank), 16'(bank));
      reg_expect(ADDR_CONFLICT0 + 8'(bank), 16'd0, "counter cleared by a write");
    end

    // Frames for other nodes and responses pass through
    u_ring.forward({2'b00, 6'd0}, 8'h01, 16'h1234);
    u_ring.forward({2'b01, 6'd2}, 8'h02, 16'hBEEF);
    u_ring.forward({2'b00, 6'd63}, 8'h00, 16'h0000);
    u_ring.forward({2'b10, RING_NODE}, 8'h00, ID_VALUE);
    u_ring.forward({2'b11, RING_NODE}, 8'h03, 16'h0007);
    u_ring.forward({2'b11, 6'd5}, 8'h05, 16'hFFFF);
    reg_expect(ADDR_WR_WAIT, 16'd4, "after forwarded frames");

    // A request while an access is in progress comes back unchanged. The
    // core clock is stopped to hold the first access open.
    @(posedge clk);
    clk_pause = 1'b1;
    u_ring.busy++;
    u_ring.send_frame({2'b01, RING_NODE}, ADDR_WR_WAIT, 16'h0009, start);
    u_ring.idle(3);
    u_ring.send_frame({2'b00, RING_NODE}, ADDR_ID, 16'h5555, start);
    u_ring.collect(8, frame, first, got);
    check(got == 4 && first == start + 1 && frame == {16'h5555, ADDR_ID, 2'b00, RING_NODE},
          $sformatf("request during an access: %0d bytes %h, %0d cycles after it was sent", got, frame, first - start));
    u_ring.idle(10);
    check(u_ring.seen_tail == u_ring.seen_head, "response sent while the core clock was stopped");
    clk_pause = 1'b0;
    u_ring.collect(40, frame, first, got);
    check(got == 4 && frame == {16'h0009, ADDR_WR_WAIT, 2'b11, RING_NODE},
          $sformatf("response of the held access: %0d bytes %h", got, frame));
    u_ring.busy--;
    reg_expect(ADDR_WR_WAIT, 16'd9, "held write");
    $display("CASE request while busy: returned unchanged");

    // A frame that arrives while the node sends a response is dropped
    u_ring.busy++;
    u_ring.clear_seen();
    u_ring.send_frame({2'b00, RING_NODE}, ADDR_ID, 16'h0000, start);
    while (u_ring.seen_tail == u_ring.seen_head) u_ring.idle(1);
    u_ring.send_frame({2'b01, 6'd5}, 8'h22, 16'h3333, start);
    u_ring.idle(8);
    u_ring.collect(4, frame, first, got);
    check(got == 4 && frame == {ID_VALUE, ADDR_ID, 2'b10, RING_NODE},
          $sformatf("response with a frame behind it: %0d bytes %h", got, frame));
    check(u_ring.seen_tail == u_ring.seen_head, "frame that arrived during a response was not dropped");
    u_ring.clear_seen();
    u_ring.busy--;
    $display("CASE frame during a response: dropped");
    reg_write(ADDR_WR_WAIT, 16'd4);

    // Counters saturate: bank 2 is asked for reads in nearly every cycle
    clear_counters();
    traffic_defaults();
    u_issue.gen_mode = 3;
    u_issue.gen_bank = 2;
    u_issue.gen_on   = 1;
    step(70000);
    u_issue.gen_on = 0;
    drain("saturation");
    reg_expect(ADDR_CONFLICT0 + 8'd2, 16'hFFFF, "saturated counter");
    reg_expect(ADDR_CONFLICT0 + 8'd2, 16'hFFFF, "saturated counter read again");
    reg_write(ADDR_CONFLICT0 + 8'd2, 16'h0000);
    reg_expect(ADDR_CONFLICT0 + 8'd2, 16'h0000, "saturated counter cleared");
    traffic_defaults();
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // One ring write with the ring reset asserted at a given offset from the
  // first byte of the request, then a read four cycles after the release
  task automatic ring_reset_during_write(input int offset, input int response_end, inout logic [15:0] current);
    logic [15:0] written, value;
    logic [31:0] expected;
    logic [31:0] frame;
    int          first, got, finish;
    written  = 16'((current + 5) & 16'h000F);
    expected = {written, ADDR_SFU_WAIT, 2'b11, RING_NODE};
    u_ring.busy++;
    u_ring.driving++;
    u_ring.clear_seen();
    finish = offset + RING_RESET_CYCLES;
    for (int j = (offset < 0) ? offset : 0; j <= finish; j++) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
      u_ring.ring_in_valid = (j >= 0 && j <= 3);
      case (j)
        0: u_ring.ring_in_data = {2'b01, RING_NODE};
        1: u_ring.ring_in_data = ADDR_SFU_WAIT;
        2: u_ring.ring_in_data = written[7:0];
        3: u_ring.ring_in_data = written[15:8];
        default: u_ring.ring_in_data = 8'($urandom());
      endcase
      if (j == offset) ring_rst_n = 1'b0;
      if (j == finish) ring_rst_n = 1'b1;
    end
    u_ring.driving--;
    got = 0;
    frame = '0;
    while (u_ring.seen_head != u_ring.seen_tail) begin
      if (got < 4) frame[got*8 +: 8] = u_ring.seen_byte[u_ring.seen_head % 256];
      u_ring.seen_head++;
      got++;
    end
    for (int i = 0; i < 4; i++)
      if (i < got && frame[i*8 +: 8] != expected[i*8 +: 8])
        check(1'b0, $sformatf("ring reset at offset %0d: response byte %0d is %h, expected %h",
                              offset, i, frame[i*8 +: 8], expected[i*8 +: 8]));
    check(got <= 4, $sformatf("ring reset at offset %0d: %0d bytes before the reset", offset, got));
    if (offset > response_end) check(got == 4, $sformatf("ring reset at offset %0d: response cut short", offset));
    u_ring.busy--;
    u_ring.idle(3);
    reg_read(ADDR_SFU_WAIT, value);
    if (offset < 0)
      check(value == current, $sformatf("ring reset at offset %0d: SFU_WAIT %h, the request should be lost", offset, value));
    else if (got > 0)
      check(value == written, $sformatf("ring reset at offset %0d: SFU_WAIT %h after a response", offset, value));
    else
      check(value == current || value == written,
            $sformatf("ring reset at offset %0d: SFU_WAIT %h is neither %h nor %h", offset, value, current, written));
    $display("CASE ring reset at offset %0d of a write: %0d response bytes, access %s", offset, got,
             (value == written) ? "done" : "lost");
    current = value;
  endtask

  task automatic run_resets();
    int          cycles, start, first, got, kind, response_end;
    logic [15:0] value, current;
    logic [31:0] frame;
    op_t         queued;
    int          ticket;

    core_reset_cycles(cycles);
    preload(0, WARPS - 1);

    // Core reset in mid-traffic, at a cycle with fpd_valid high
    set_write_policy(1, 6, 3);
    set_read_wait(5);
    reg_write(ADDR_COLL_EN, 16'h0007);
    mixed_traffic(11, REGS - 1);
    l1_chance         = 50;
    u_fp.reset_noise  = 1;
    step(400);
    wait_fp_busy();
    $display("CASE core reset in mid-traffic: fpd_valid high, %0d FP results and %0d operations outstanding",
             u_fp.in_flight, block_ops);
    rst_n = 1'b0;
    u_issue.gen_on = 0;
    step(cycles - 1);
    release_core_with_traffic("core reset in mid-traffic");
    u_fp.reset_noise = 0;
    drain("after core reset");
    check_reset_values("after core reset");
    reload_unknown();
    mixed_traffic(WARPS - 1, REGS - 1);
    step(1500);
    drain("traffic after core reset");

    // Core reset with FP results due in every bank
    traffic_defaults();
    u_issue.gen_mode      = 1;
    u_issue.gen_warp_high = 11;
    u_issue.gen_on        = 1;
    step(300);
    wait_fp_busy();
    $display("CASE core reset with results due in every bank: %0d FP results outstanding", u_fp.in_flight);
    rst_n = 1'b0;
    u_issue.gen_on = 0;
    step(cycles - 1);
    release_core_with_traffic("core reset with results due");
    drain("after reset with results due");
    reload_unknown();
    u_issue.gen_on = 1;
    step(600);
    drain("every bank after reset");

    // Core reset while bank 1 meets requests in every cycle: the conflict
    // counters read zero after the release
    traffic_defaults();
    u_issue.gen_mode = 3;
    u_issue.gen_bank = 1;
    u_issue.gen_on   = 1;
    step(100);
    reg_read(ADDR_CONFLICT0 + 8'd1, value);
    check(value != 16'd0, "no conflict in bank 1 to reset against");
    @(posedge clk);
    #(DRIVE_EARLY);
    rst_n = 1'b0;
    u_issue.gen_on = 0;
    step(cycles - 1);
    release_core_with_traffic("core reset under bank conflicts");
    for (int bank = 0; bank < 4; bank++)
      reg_expect(ADDR_CONFLICT0 + 8'(bank), 16'd0, "conflict counter after a core reset under bank conflicts");
    $display("CASE core reset under bank conflicts: CONFLICT1 was %0d, all counters zero after the release", value);
    drain("after reset under bank conflicts");
    reload_unknown();

    // Ring reset alone in mid-access, swept over every cycle of one access
    reg_write(ADDR_WR_WAIT, 16'd9);
    reg_read(ADDR_SFU_WAIT, current);
    u_ring.busy++;
    u_ring.clear_seen();
    u_ring.send_frame({2'b01, RING_NODE}, ADDR_SFU_WAIT, 16'h0003, start);
    u_ring.collect(40, frame, first, got);
    u_ring.busy--;
    current      = 16'h0003;
    response_end = first + 3 - start;
    $display("CASE ring write: response from cycle %0d to %0d after the request", first - start, response_end);
    mixed_traffic(WARPS - 1, REGS - 1);
    for (int offset = -1; offset <= response_end + 1; offset++)
      ring_reset_during_write(offset, response_end, current);
    u_issue.gen_on = 0;
    drain("traffic during ring resets");
    reg_expect(ADDR_WR_WAIT, 16'd9, "configuration kept through ring resets");

    // Frames during a ring reset are ignored
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_rst_n = 1'b0;
    u_ring.idle(4);
    u_ring.busy++;
    u_ring.send_frame({2'b01, RING_NODE}, ADDR_WR_WAIT, 16'h000D, start);
    u_ring.send_frame({2'b00, 6'd3}, ADDR_WR_WAIT, 16'h000D, start);
    u_ring.busy--;
    ring_rst_n = 1'b1;
    u_ring.idle(4);
    reg_expect(ADDR_WR_WAIT, 16'd9, "frame sent during a ring reset");

    // A long core reset: requests are returned unchanged
    rst_n = 1'b0;
    u_ring.idle(10);
    ring_access(1'b0, RING_NODE, ADDR_WR_WAIT, 16'h7777, kind, value);
    check(kind == KIND_RETURNED, $sformatf("request during a core reset: outcome %0d, not returned", kind));
    release_core_with_traffic("long core reset");
    u_ring.idle(5);
    reg_expect(ADDR_WR_WAIT, 16'd4, "WR_WAIT after a core reset");

    // Core reset at each cycle of a ring access: the access is answered or
    // returned, and the configuration is back at its reset value. Reads
    // carry data that no answer can hold, so a returned read is told apart.
    for (int offset = 0; offset < 16; offset++) begin
      logic read;
      read = offset[0];
      reg_write(ADDR_WR_WAIT, 16'd11);
      fork
        ring_access(!read, RING_NODE, ADDR_WR_WAIT, read ? 16'h7777 : 16'h000C, kind, value);
        begin
          u_ring.idle(1);
          repeat (offset / 2) @(posedge ring_clk);
          @(posedge clk);
          #(DRIVE_EARLY);
          rst_n = 1'b0;
          step(cycles - 1);
          release_core_with_traffic("core reset during a ring access");
        end
      join
      check(kind == KIND_RESPONSE || kind == KIND_RETURNED || kind == KIND_LATE,
            $sformatf("core reset at ring cycle %0d of an access: outcome %0d", offset / 2, kind));
      if (kind == KIND_RESPONSE && read)
        check(value == 16'd11 || value == 16'd4, $sformatf("read answered with %h during a core reset", value));
      if (kind == KIND_RESPONSE && !read)
        check(value == 16'h000C, "response data of a write during a core reset");
      u_ring.idle(6);
      reg_expect(ADDR_WR_WAIT, 16'd4, "WR_WAIT after a core reset during an access");
      $display("CASE core reset at ring cycle %0d of a %s: %s", offset / 2, read ? "read" : "write",
               (kind == KIND_RESPONSE) ? "answered" : (kind == KIND_RETURNED) ? "returned at once" : "returned later");
      drain("core reset during a ring access");
    end

    // Both resets together in mid-traffic and mid-access, released in
    // either order
    for (int order = 0; order < 2; order++) begin
      logic [31:0] request, response;
      reload_unknown();
      reg_write(ADDR_WR_WAIT, 16'd7);
      mixed_traffic(11, REGS - 1);
      step(300);
      wait_fp_busy();
      request  = {16'h000E, ADDR_WR_WAIT, 2'b01, RING_NODE};
      response = request | 32'h80;
      u_ring.busy++;
      u_ring.driving++;
      u_ring.clear_seen();
      for (int j = 0; j <= 4; j++) begin
        @(posedge ring_clk);
        #(RING_DRIVE);
        u_ring.ring_in_valid = (j <= 3);
        u_ring.ring_in_data  = (j <= 3) ? request[j*8 +: 8] : 8'($urandom());
        if (j == 2) begin
          @(posedge clk);
          #(DRIVE_EARLY);
          rst_n          = 1'b0;
          ring_rst_n     = 1'b0;
          u_issue.gen_on = 0;
        end
      end
      u_ring.driving--;
      u_ring.idle(5);
      if (order == 0) begin
        release_core_with_traffic("both resets, core released first");
        u_ring.idle(2);
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_rst_n = 1'b1;
        u_ring.idle(3);
      end else begin
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_rst_n = 1'b1;
        release_core_with_traffic("both resets, ring released first");
        u_ring.idle(2);
      end
      got = 0;
      while (u_ring.seen_head != u_ring.seen_tail) begin
        check(got < 4 && u_ring.seen_byte[u_ring.seen_head % 256] == response[got*8 +: 8],
              "bytes on ring_out around both resets are not the response of the request");
        u_ring.seen_head++;
        got++;
      end
      u_ring.busy--;
      ring_access(1'b0, RING_NODE, ADDR_WR_WAIT, 16'h0000, kind, value);
      check(kind == KIND_RESPONSE && value == 16'd4,
            $sformatf("first request after both resets: outcome %0d, value %h", kind, value));
      $display("CASE both resets together, %s released first, %0d response bytes before the reset",
               (order == 0) ? "core" : "ring", got);
      drain("after both resets");
    end

    reload_unknown();
    mixed_traffic(WARPS - 1, REGS - 1);
    step(1000);
    drain("after resets");
  endtask

  // =========================================================================
  // Hazards
  // =========================================================================

  task automatic hold_sfu(input int hold);
    u_sfu.hold_results = hold;
  endtask

  // The cycle of an op's dispatch, FP or SFU
  task automatic dispatch_of(input op_t op, output int at);
    if (op.unit) wait_sfu_dispatch(op, at);
    else         wait_fp_dispatch(op, at);
  endtask

  // Reads of one bank in nearly every cycle from a fixed series of ops,
  // started from an empty block at a clock edge, so that the cases built on
  // them do not depend on the seed or the start state
  task automatic start_series(input int bank, input int cap);
    traffic_defaults();
    step(1);
    u_issue.rotation       = 0;
    u_issue.gen_mode       = 4;
    u_issue.gen_bank       = bank;
    u_issue.gen_warp_low   = 4;
    u_issue.gen_warp_high  = 11;
    u_issue.gen_background = 1;
    u_issue.gen_cap        = cap;
    u_issue.gen_on         = 1;
    step(40);
  endtask

  // Two SFU writes that hold both entries of the series' bank while
  // WR_THRESHOLD is 3
  task automatic fill_entries(input logic [9:0] first, input logic [9:0] second);
    int start;
    start = cycle;
    u_sfu.push_direct(first, random_data(), 0);
    u_sfu.push_direct(second, random_data(), 0);
    while (sfw_at[second] < start) step(1);
  endtask

  task automatic run_hazards();
    op_t  f0a, f0b, f1, f2, x, x2, y, z, held, reader;
    int   ticket, ticket_y, ticket_z, at, at_a, at_b, issued_at, refused;
    int   dispatched_f1, dispatched_f2;
    logic [9:0] r8, target;

    preload(0, WARPS - 1);
    traffic_defaults();
    r8 = {4'd0, 6'd8};

    // R2: FP dispatch does not wait for a free entry. Three ops writing
    // bank 0 and one writing bank 1 issue back to back, and each dispatches
    // five cycles after its issue, in issue order.
    begin
      int tickets [4];
      int delays  [4];
      enqueue(fp_op(0, in_bank(0, 0, 3), in_bank(0, 1, 0), in_bank(0, 2, 0), in_bank(0, 3, 0)), f0a, tickets[0]);
      enqueue(fp_op(0, in_bank(0, 0, 4), in_bank(0, 1, 1), in_bank(0, 2, 1), in_bank(0, 3, 1)), f0b, tickets[1]);
      enqueue(fp_op(0, in_bank(0, 0, 5), in_bank(0, 1, 2), in_bank(0, 2, 2), in_bank(0, 3, 2)), f1, tickets[2]);
      enqueue(fp_op(0, in_bank(0, 1, 6), in_bank(0, 2, 3), in_bank(0, 3, 3), -1), f2, tickets[3]);
      wait_fp_dispatch(f1, dispatched_f1);
      wait_fp_dispatch(f2, dispatched_f2);
      delays[0] = fp_dispatch_at[fp_control(f0a)] - u_issue.issued_cycle(tickets[0]);
      delays[1] = fp_dispatch_at[fp_control(f0b)] - u_issue.issued_cycle(tickets[1]);
      delays[2] = dispatched_f1 - u_issue.issued_cycle(tickets[2]);
      delays[3] = dispatched_f2 - u_issue.issued_cycle(tickets[3]);
      $display("CASE R2 three FP writes of bank 0 back to back: issue to dispatch %0d, %0d, %0d, then %0d for bank 1",
               delays[0], delays[1], delays[2], delays[3]);
      for (int i = 0; i < 4; i++)
        check(delays[i] == PIPE_CYCLES,
              $sformatf("R2: op %0d of four back-to-back FP ops (three writing bank 0) dispatched %0d cycles after its issue, expected %0d",
                        i, delays[i], PIPE_CYCLES));
      check(dispatched_f1 < dispatched_f2, "R2: the third writer of bank 0 dispatched after the younger op");
    end
    drain("R2");

    // R3 and (c): a reader waits while the SFU result it needs is refused
    hold_sfu(1);
    enqueue(sfu_op(0, 8, 9), x, ticket);
    dispatch_of(x, at);
    step(4);
    enqueue(fp_op(0, in_bank(0, 0, 3), in_bank(0, 1, 0), in_bank(0, 2, 0), in_bank(0, 3, 0)), f0a, ticket);
    enqueue(fp_op(0, in_bank(0, 0, 4), in_bank(0, 1, 1), in_bank(0, 2, 1), in_bank(0, 3, 1)), f0b, ticket);
    enqueue(fp_op(0, 11, 8, 10, -1), y, ticket_y);
    refused = u_issue.held_by_sfw_ready;
    wait_fp_dispatch(f0a, at);
    u_sfu.push_direct({4'd0, 6'(in_bank(0, 0, 5))}, random_data(), cycle);
    step(1);
    hold_sfu(0);
    wait_issued(ticket_y, issued_at);
    wait_fp_dispatch(y, at);
    $display("CASE R3 sfw_ready low under a dependent op: reader waited %0d cycles on a refused result, issued in the cycle of the transfer (%0d, %0d)",
             u_issue.held_by_sfw_ready - refused, issued_at, sfw_at[r8]);
    check(u_issue.held_by_sfw_ready > refused, "R3: the SFU result was never refused while the reader waited");
    check(issued_at == sfw_at[r8], "R3: the reader did not issue in the cycle its SFU result was taken");
    drain("R3");

    // (c) FP producer, reader issued with fpw_valid
    enqueue(fp_op(1, 8, 0, 1, 2), f1, ticket);
    enqueue(fp_op(1, 21, 8, 8, -1), y, ticket_y);
    wait_issued(ticket_y, issued_at);
    wait_fp_dispatch(y, at);
    $display("CASE (c) reader issued with its producer's fpw_valid: writeback %0d, issue %0d, dispatch %0d",
             fpw_at[{4'd1, 6'd8}], issued_at, at);
    check(issued_at == fpw_at[{4'd1, 6'd8}], "(c): the reader did not issue in the cycle of fpw_valid");
    drain("(c)");

    // (a): an SFU result for R8 waits in the skid buffer while an FP op
    // writing R8 issues; R8 ends with the FP op's value. Two SFU writes hold
    // both entries of bank 0 under reads, so R8 cannot leave the buffer.
    set_write_policy(3, 15, 8);
    start_series(0, 6);
    fill_entries({4'd0, 6'(in_bank(0, 0, 3))}, {4'd0, 6'(in_bank(0, 0, 4))});
    enqueue(sfu_op(0, 8, 9), x, ticket);
    enqueue(fp_op(0, 8, 1, 2, 3), f1, ticket);
    enqueue(fp_op(0, 13, 8, -1, -1), y, ticket_y);
    wait_sfu_dispatch(x, at);
    target = {4'd0, 6'(in_bank(0, 0, 6))};
    refused = sfw_refused[target];
    u_sfu.push_direct(target, random_data(), at + 2);
    wait_issued(ticket_y, issued_at);
    wait_fp_dispatch(y, at);
    wait_fp_dispatch(f1, dispatched_f1);
    u_issue.gen_on = 0;
    $display("CASE (a) SFU write of R8 in the skid buffer, FP write of R8 issued: SFU taken %0d, FP dispatch %0d, reader dispatch %0d, later write refused %0d cycles",
             sfw_at[r8], dispatched_f1, at, sfw_refused[target] - refused);
    check(sfw_refused[target] > refused + 1, "(a): the skid buffer never held R8 beyond the cycle after its transfer");
    check(dispatched_f1 > sfw_at[target],
          $sformatf("(a): the FP write of R8 dispatched in cycle %0d while the SFU write of R8 sat in the skid buffer until %0d",
                    dispatched_f1, sfw_at[target]));
    drain("(a)");
    run_op(fp_op(0, 14, 8, -1, -1), reader, issued_at, at);

    // (b): W1 for R8 waits in the skid buffer behind the same two writes,
    // an SFU op writing R8 issues, its result W2 is refused, then a reader
    // of R8 issues; it must get W2
    start_series(0, 6);
    fill_entries({4'd0, 6'(in_bank(0, 0, 3))}, {4'd0, 6'(in_bank(0, 0, 4))});
    refused = u_issue.held_by_sfw_ready;
    enqueue(sfu_op(0, 8, 9), x, ticket);
    enqueue(sfu_op(0, 8, in_bank(0, 1, 5)), x2, ticket);
    enqueue(fp_op(0, 15, 8, -1, -1), y, ticket_y);
    wait_issued(ticket_y, issued_at);
    wait_fp_dispatch(y, at);
    u_issue.gen_on = 0;
    $display("CASE (b) two SFU writes of R8, the second refused: reader waited %0d cycles on the refused W2, dispatched %0d cycles after its issue",
             u_issue.held_by_sfw_ready - refused, at - issued_at);
    check(u_issue.held_by_sfw_ready > refused, "(b): W2 was never refused while the reader waited");
    drain("(b)");
    set_write_policy(2, 4, 8);

    // R4 at the reset write policy: the older write of R is granted before
    // a newer one arrives, and a reader gets the newer one
    for (int policy = 0; policy < 2; policy++) begin
      if (policy == 1) set_write_policy(3, 15, 8);
      traffic_defaults();
      u_issue.gen_mode       = 3;
      u_issue.gen_bank       = 0;
      u_issue.gen_warp_low   = 4;
      u_issue.gen_warp_high  = 11;
      u_issue.gen_background = 1;
      u_issue.gen_on         = 1;
      step(50);
      enqueue(fp_op(0, 8, 1, 2, 3), f1, ticket);
      enqueue(sfu_op(0, 8, 5), x2, ticket);
      enqueue(fp_op(0, 13, 8, -1, 8), z, ticket_z);
      wait_issued(ticket_z, issued_at);
      u_issue.gen_on = 0;
      wait_fp_dispatch(z, at);
      $display("CASE R4 (WR_WAIT %0d): FP write of R8 at %0d, newer SFU write at %0d, reader issued %0d, dispatched %0d cycles later",
               (policy == 0) ? 4 : 15, fpw_at[r8], sfw_at[r8], issued_at, at - issued_at);
      drain("R4");

      // R9: two FP writes of one register queued in a busy bank
      u_issue.gen_on = 1;
      step(50);
      enqueue(fp_op(0, 8, 1, 2, 3), f1, ticket);
      enqueue(fp_op(0, 8, 5, 6, 7), f2, ticket);
      enqueue(fp_op(0, 13, -1, 8, -1), z, ticket_z);
      wait_issued(ticket_z, issued_at);
      u_issue.gen_on = 0;
      wait_fp_dispatch(z, at);
      $display("CASE R9 (WR_WAIT %0d): two FP writes of R8 in a busy bank, reader dispatched %0d cycles after its issue",
               (policy == 0) ? 4 : 15, at - issued_at);
      drain("R9");
      check_status("R9");
    end
    set_write_policy(2, 4, 8);
    traffic_defaults();

    // R5: a younger writer of R1 waits for an older reader of R1. Three
    // older ops read nine rows of the reader's bank ahead of it, while a
    // stream of SFU writes there wins whenever it has data, at a write
    // threshold of 0. The sequence starts from an empty block at a clock
    // edge, so the hold-back does not depend on the seed or start state.
    set_write_policy(0, 4, 8);
    traffic_defaults();
    u_sfu.results_first = 1;
    step(1);
    target = {4'd3, 6'(in_bank(3, 2, 1))};
    for (int i = 0; i < 80; i++) u_sfu.push_direct({4'd14, 6'(in_bank(14, 2, i % 16))}, random_data(), 0);
    step(4);
    for (int warp = 4; warp < 7; warp++)
      enqueue(fp_op(warp, in_bank(warp, 3, 1), in_bank(warp, 2, 2), in_bank(warp, 2, 7), in_bank(warp, 2, 12)),
              held, ticket);
    enqueue(fp_op(3, in_bank(3, 0, 2), target[5:0], -1, -1), x, ticket);
    enqueue(sfu_op(3, target[5:0], in_bank(3, 1, 2)), y, ticket_y);
    wait_issued(ticket_y, issued_at);
    wait_fp_dispatch(x, at_a);
    wait_sfu_dispatch(y, at_b);
    $display("CASE R5 older reader and younger writer of one register: writer issued %0d, reader dispatched %0d, writer %0d",
             issued_at, at_a, at_b);
    check(at_b >= at_a - 2, "R5: the younger writer dispatched while the older reader still waited for its read");
    check(at_a > issued_at + 12, "R5: the older reader was not held back long enough to test the order");
    drain("R5");
    u_sfu.results_first = 0;
    traffic_defaults();
    run_op(fp_op(3, in_bank(3, 0, 3), target[5:0], -1, -1), reader, issued_at, at);
    set_write_policy(2, 4, 8);

    // Write after read holds back only a writer of the register being read.
    // For each pair of collectors, an op with no source goes ahead of an
    // older op that still reads three sources in one bank. Collector 0,
    // when free, holds an op that reads the same bank first.
    for (int older_index = 0; older_index < COLLECTORS; older_index++)
      for (int younger_index = older_index + 1; younger_index < COLLECTORS; younger_index++) begin
        op_t  slow, quick;
        int   ticket_quick, issued_quick, at_slow, at_quick;
        logic [15:0] enables;
        enables = 16'((1 << older_index) | (1 << younger_index) | ((older_index > 0) ? 1 : 0));
        reg_write(ADDR_COLL_EN, enables);
        if (older_index > 0)
          enqueue(fp_op(9, in_bank(9, 3, 2), in_bank(9, 1, 4), in_bank(9, 1, 5), in_bank(9, 1, 6)), held, ticket);
        enqueue(fp_op(9, in_bank(9, 3, 1), in_bank(9, 1, 1), in_bank(9, 1, 2), in_bank(9, 1, 3)), slow, ticket);
        enqueue(sfu_op(10, in_bank(10, 0, 1), -1), quick, ticket_quick);
        wait_issued(ticket_quick, issued_quick);
        wait_sfu_dispatch(quick, at_quick);
        wait_fp_dispatch(slow, at_slow);
        check(at_quick - issued_quick == 3 && at_quick < at_slow,
              $sformatf("op with no source in collector %0d, behind a reader in collector %0d: dispatched %0d cycles after its issue, the reader %0d",
                        younger_index, older_index, at_quick - issued_quick, at_slow - issued_quick));
        wait_until_quiet(2000, "write after read scope");
      end
    reg_write(ADDR_COLL_EN, COLL_EN_ALL);
    $display("CASE op with no source passes an older reader, every pair of collectors: checked");

    // Writes that win by waiting. Two SFU writes of bank 2 fill its two
    // entries while reads there are requested in every cycle and the
    // threshold is out of reach, so each write is granted WR_WAIT cycles
    // after its data arrived, and its reader dispatches a fixed time after
    // the write's transfer. The reads come from a fixed series of ops,
    // started from an empty block at a clock edge, so both writes meet the
    // same read traffic and issue timing whatever the seed or start state.
    begin
      int wait_values [4];
      int first_delay;
      wait_values = '{2, 5, 9, 15};
      first_delay = 0;
      for (int i = 0; i < 4; i++) begin
        op_t        first_write, second_write, first_reader, second_reader;
        int         ticket_first, ticket_second, at_first, at_second, delay_first, delay_second;
        logic [5:0] first_reg, second_reg;
        first_reg  = 6'(in_bank(14, 2, 1 + i));
        second_reg = 6'(in_bank(14, 2, 8 + i));
        set_write_policy(3, wait_values[i], 8);
        traffic_defaults();
        step(1);
        u_issue.rotation       = 0;
        u_issue.gen_mode       = 4;
        u_issue.gen_bank       = 2;
        u_issue.gen_warp_low   = 4;
        u_issue.gen_warp_high  = 11;
        u_issue.gen_background = 1;
        u_issue.gen_on         = 1;
        // A cap of 6 leaves one series op in the issue stage beside the two
        // waiting readers, so that no refill gap lets a write win early.
        u_issue.gen_cap        = 6;
        step(40);
        enqueue(sfu_op(14, first_reg, -1), first_write, ticket);
        enqueue(sfu_op(14, second_reg, -1), second_write, ticket);
        enqueue(sfu_op(14, in_bank(14, 0, 1 + i), first_reg), first_reader, ticket_first);
        enqueue(sfu_op(14, in_bank(14, 0, 8 + i), second_reg), second_reader, ticket_second);
        wait_sfu_dispatch(first_reader, at_first);
        wait_sfu_dispatch(second_reader, at_second);
        u_issue.gen_on = 0;
        delay_first  = at_first - sfw_at[{4'd14, first_reg}];
        delay_second = at_second - sfw_at[{4'd14, second_reg}];
        $display("CASE WR_WAIT %0d under reads: writes taken %0d and %0d, readers issued %0d and %0d, dispatched %0d and %0d cycles after the writes",
                 wait_values[i], sfw_at[{4'd14, first_reg}], sfw_at[{4'd14, second_reg}],
                 u_issue.issued_cycle(ticket_first), u_issue.issued_cycle(ticket_second), delay_first, delay_second);
        check(delay_second == delay_first,
              $sformatf("WR_WAIT %0d: the write in the second entry of bank 2 was captured %0d cycles after its transfer, the first %0d",
                        wait_values[i], delay_second, delay_first));
        if (i == 0) first_delay = delay_first - wait_values[0];
        check(delay_first - wait_values[i] == first_delay,
              $sformatf("WR_WAIT %0d: write captured %0d cycles after its transfer, %0d expected from WR_WAIT %0d",
                        wait_values[i], delay_first, first_delay + wait_values[i], wait_values[0]));
        drain("WR_WAIT");
      end
    end
    set_write_policy(2, 4, 8);
    traffic_defaults();

    // R6: an SFU result and two FP results meet on the entries of a bank.
    // Neither FP op waits for an entry, and every result is written.
    for (int offset = 0; offset < 8; offset++) begin
      enqueue(fp_op(2, in_bank(2, 1, 1), in_bank(2, 0, 1), in_bank(2, 2, 1), in_bank(2, 3, 1)), f0a, ticket);
      at = u_issue.last_issue_cycle;
      enqueue(fp_op(2, in_bank(2, 1, 2), in_bank(2, 0, 2), in_bank(2, 2, 2), in_bank(2, 3, 2)), f1, ticket);
      wait_issued(ticket, issued_at);
      u_sfu.push_direct({4'd13, 6'(in_bank(13, 1, offset))}, random_data(), issued_at + offset - 1);
      wait_fp_dispatch(f1, dispatched_f1);
      drain("R6");
      $display("CASE R6 last entry, SFU write %0d cycles after the second FP issue: SFU taken %0d, FP dispatch %0d",
               offset - 1, sfw_at[{4'd13, 6'(in_bank(13, 1, offset))}], dispatched_f1);
      check(dispatched_f1 - issued_at == PIPE_CYCLES,
            $sformatf("R6: FP op writing bank 1 dispatched %0d cycles after its issue beside an SFU write of that bank",
                      dispatched_f1 - issued_at));
      run_op(fp_op(2, in_bank(2, 3, 9), in_bank(2, 1, 1), in_bank(2, 1, 2), -1), reader, issued_at, at);
      run_op(sfu_op(13, in_bank(13, 2, 9), in_bank(13, 1, offset)), reader, issued_at, at);
    end
    check_status("R6");

    // R7 is a timing finding: every output is registered
    $display("CASE R7 registered outputs: covered by timing, not by simulation");

    // R8: reset with FP results due, then every bank must still take FP
    // operations
    begin
      int cycles;
      core_reset_cycles(cycles);
      traffic_defaults();
      u_issue.gen_mode      = 1;
      u_issue.gen_warp_high = 11;
      u_issue.gen_on        = 1;
      step(100);
      wait_fp_busy();
      $display("CASE R8 core reset with %0d FP results outstanding and fpd_valid high", u_fp.in_flight);
      rst_n = 1'b0;
      u_issue.gen_on = 0;
      step(cycles - 1);
      release_core_with_traffic("R8");
      drain("R8");
      reload_unknown();
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < 4; i++)
          enqueue(fp_op(i, in_bank(i, bank, 14), in_bank(i, bank ^ 1, 14), in_bank(i, bank ^ 2, 14), -1), f1, ticket);
      wait_until_quiet(2000, "R8 every bank");
    end
  endtask

  // =========================================================================
  // Random traffic and configuration
  // =========================================================================

  task automatic random_phase();
    traffic_defaults();
    u_issue.gen_fp_chance     = $urandom_range(100, 40);
    u_issue.gen_warp_low      = $urandom_range(3, 0);
    u_issue.gen_warp_high     = u_issue.gen_warp_low + $urandom_range(12, 0);
    u_issue.gen_reg_high      = percent(50) ? 15 : 63;
    u_issue.gen_src_chance[0] = $urandom_range(100, 50);
    u_issue.gen_src_chance[1] = $urandom_range(100, 30);
    u_issue.gen_src_chance[2] = $urandom_range(100, 30);
    u_issue.gen_dep_chance    = $urandom_range(60, 0);
    u_issue.gen_rate          = $urandom_range(100, 50);
    u_sfu.ready_chance        = $urandom_range(100, 30);
    u_sfu.valid_chance        = $urandom_range(100, 30);
    u_sfu.latency_min         = $urandom_range(4, 1);
    u_sfu.latency_max         = u_sfu.latency_min + $urandom_range(20, 0);
    l1_chance                 = $urandom_range(100, 0);
    u_issue.gen_on            = 1;
  endtask

  task automatic run_random();
    logic [15:0] value;
    preload(0, WARPS - 1);
    for (int phase = 0; phase < 8; phase++) begin
      logic [15:0] enables;
      int          threshold, wait_cycles, sfu_wait, read_wait;
      enables     = 16'($urandom_range(15, 1));
      threshold   = $urandom_range(3, 0);
      wait_cycles = $urandom_range(15, 0);
      sfu_wait    = $urandom_range(15, 0);
      read_wait   = $urandom_range(15, 0);
      random_phase();
      $display("bench: phase %0d, COLL_EN %h, WR_THRESHOLD %0d, WR_WAIT %0d, SFU_WAIT %0d, READ_WAIT %0d, FP %0d%%, registers 0-%0d",
               phase, enables, threshold, wait_cycles, sfu_wait, read_wait, u_issue.gen_fp_chance,
               u_issue.gen_reg_high);
      reg_write(ADDR_COLL_EN, enables);
      set_write_policy(threshold, wait_cycles, sfu_wait);
      set_read_wait(read_wait);
      reg_expect(ADDR_ID, ID_VALUE, "ID under traffic");
      reg_expect(ADDR_COLL_EN, enables, "COLL_EN under traffic");
      step(1200);
    end
    u_issue.gen_on = 0;
    l1_chance      = 0;
    drain("random");
    reg_write(ADDR_COLL_EN, COLL_EN_ALL);
    set_write_policy(2, 4, 8);
    set_read_wait(8);
  endtask

  task automatic run_config();
    logic [15:0] enables [9];
    int          start_dispatches;
    real         rate;
    preload(0, WARPS - 1);

    // Collector enables under traffic
    enables = '{16'h1, 16'h2, 16'h4, 16'h8, 16'h5, 16'hA, 16'h7, 16'hE, 16'hF};
    foreach (enables[i]) begin
      mixed_traffic(WARPS - 1, REGS - 1);
      reg_write(ADDR_COLL_EN, enables[i]);
      start_dispatches = u_ref.fp_dispatches + u_ref.sfu_transfers;
      step(1000);
      $display("bench: COLL_EN %h, %0d dispatches in 1000 cycles", enables[i],
               u_ref.fp_dispatches + u_ref.sfu_transfers - start_dispatches);
      check(u_ref.fp_dispatches + u_ref.sfu_transfers > start_dispatches + 50,
            $sformatf("COLL_EN %h: traffic stalled", enables[i]));
    end

    // No collector enabled: the block stops after its operations complete
    mixed_traffic(WARPS - 1, REGS - 1);
    step(200);
    reg_write(ADDR_COLL_EN, 16'h0000);
    step(200);
    start_dispatches = u_ref.fp_dispatches + u_ref.sfu_transfers;
    for (int i = 0; i < 300; i++) begin
      step(1);
      check(block_ops <= ISSUE_STAGE, $sformatf("COLL_EN 0: %0d operations in the block", block_ops));
    end
    check(u_ref.fp_dispatches + u_ref.sfu_transfers == start_dispatches, "COLL_EN 0: dispatches went on");
    check(issue_ready === 1'b0 && block_ops == ISSUE_STAGE, "COLL_EN 0: issue stage not full and closed");
    $display("CASE no collector enabled: %0d operations wait, issue_ready %b", block_ops, issue_ready);
    reg_write(ADDR_COLL_EN, COLL_EN_ALL);
    step(500);
    u_issue.gen_on = 0;
    drain("collector enables");

    // Write policies under mixed traffic
    for (int threshold = 0; threshold < 4; threshold++)
      for (int wait_index = 0; wait_index < 4; wait_index++) begin
        int wait_cycles, sfu_wait;
        wait_cycles = (wait_index == 0) ? 0 : (wait_index == 1) ? 1 : (wait_index == 2) ? 4 : 15;
        sfu_wait    = (wait_index % 2 == 0) ? 0 : 15;
        set_write_policy(threshold, wait_cycles, sfu_wait);
        set_read_wait((threshold % 2 == 0) ? 15 - wait_cycles : wait_cycles);
        mixed_traffic(7, 31);
        u_issue.gen_fp_chance = 60;
        step(500);
      end
    u_issue.gen_on = 0;
    drain("write policies");
    set_write_policy(2, 4, 8);
    set_read_wait(8);

    // One collector, FMA rate for the record
    reg_write(ADDR_COLL_EN, 16'h0001);
    traffic_defaults();
    u_issue.gen_on = 1;
    measure_rate(200, 1500, rate);
    $display("bench: FMA rate with one collector %0.3f", rate);
    drain("one collector");
    reg_write(ADDR_COLL_EN, COLL_EN_ALL);
  endtask

  // =========================================================================
  // FP return errors
  // =========================================================================

  task automatic run_fp_error();
    op_t  producer, reader;
    int   ticket, issued_at, at, cycles;
    logic [9:0] intended, written;
    preload(0, WARPS - 1);
    check_status("before errors");

    // A result that is not due is dropped, in every bank
    for (int bank = 3; bank >= 0; bank--) begin
      logic [5:0] not_due;
      not_due        = 6'(in_bank(2, bank, 2));
      u_fp.extra_reg = {4'd2, not_due};
      u_fp.extra_at  = cycle + 5;
      step(20);
      drain("result not due");
      reg_expect(ADDR_STATUS, 16'h0001, "STATUS after a result that was not due");
      reg_expect(ADDR_STATUS, 16'h0001, "STATUS is sticky");
      run_op(fp_op(2, 30, not_due, -1, -1), reader, issued_at, at);
      reg_write(ADDR_STATUS, 16'h0000);
      u_ref.fp_error_expected = 1'b0;
      reg_expect(ADDR_STATUS, 16'h0000, "STATUS cleared by a write");
      $display("CASE FP result not due in bank %0d: dropped, STATUS set", bank);
    end

    // A result under another register of the same bank is written there
    intended = {4'd2, 6'd4};
    written  = {4'd2, 6'd20};
    u_fp.corrupt_mask  = intended ^ written;
    u_fp.corrupt_count = 1;
    run_op(fp_op(2, 4, 0, 1, 2), producer, issued_at, at);
    step(10);
    u_issue.pending[intended] = 1'b0;
    u_ref.writer[intended]    = 1'b0;
    drain("result under another register");
    reg_expect(ADDR_STATUS, 16'h0001, "STATUS after a result under another register");
    run_op(fp_op(2, 31, 4, 20, -1), reader, issued_at, at);
    $display("CASE FP result under another register: written there, STATUS set");

    // The error flag is cleared by a core reset
    core_reset_cycles(cycles);
    @(posedge clk);
    #(DRIVE_EARLY);
    rst_n = 1'b0;
    step(cycles - 1);
    release_core_with_traffic("core reset after an FP return error");
    drain("after reset");
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS after a core reset");
    reload_unknown();
  endtask

  // =========================================================================
  // Book of due FP returns
  // =========================================================================

  // Reader of one register, FP, with its operand A checked against a value
  task automatic read_back(input logic [9:0] address, input int dest, input data_t expected, input string what);
    op_t reader;
    int  issued_at, at;
    run_op(fp_op(address[9:6], dest, address[5:0], -1, -1), reader, issued_at, at);
    check(fp_dispatch_a[fp_control(reader)] === expected,
          $sformatf("%s: w%0d r%0d reads %h..., expected %h...", what, address[9:6], address[5:0],
                    fp_dispatch_a[fp_control(reader)][63:0], expected[63:0]));
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 16'h0000);
    u_ref.fp_error_expected = 1'b0;
    reg_expect(ADDR_STATUS, 16'h0000, "STATUS cleared");
  endtask

  // Events of the reference model's FP return check, since a mark
  task automatic return_events(input int mark [3], output int not_due, output int missing, output int misnamed);
    not_due  = u_ref.returns_not_due - mark[0];
    missing  = u_ref.returns_missing - mark[1];
    misnamed = u_ref.returns_misnamed - mark[2];
  endtask

  task automatic mark_returns(output int mark [3]);
    mark[0] = u_ref.returns_not_due;
    mark[1] = u_ref.returns_missing;
    mark[2] = u_ref.returns_misnamed;
  endtask

  // A STATUS access made while the core clock is stopped, so that it takes
  // effect a fixed number of cycles after the restart, with a result that
  // is not due at a given offset from the restart
  task automatic paused_status_access(input logic write, input int offset, input logic [9:0] address,
                                      output logic [15:0] value);
    logic [7:0]  header;
    logic [31:0] frame;
    int          base, restart, start, first, got;
    header = {1'b0, write, RING_NODE};
    @(negedge clk);
    #(0.001);
    base    = cycle;
    restart = base + 5;
    u_fp.extra_reg = address;
    u_fp.extra_at  = restart + offset;
    repeat (4) @(posedge clk);
    clk_pause = 1'b1;
    @(negedge clk);
    u_ring.busy++;
    u_ring.clear_seen();
    u_ring.send_frame(header, ADDR_STATUS, 16'h0000, start);
    u_ring.idle(4);
    clk_pause = 1'b0;
    u_ring.collect(60, frame, first, got);
    u_ring.busy--;
    check(got == 4 && frame[7:0] == (header | 8'h80) && frame[15:8] == ADDR_STATUS,
          $sformatf("STATUS %s with the core clock stopped: %0d bytes %h", write ? "write" : "read", got, frame));
    value = {frame[31:24], frame[23:16]};
    step(12);
  endtask

  // One case of the book run alone, by +book_case=LETTER
  function automatic logic book_case(input string name);
    return book_only == "" || book_only == name;
  endfunction

  task automatic run_book();
    op_t         f1, f2, r1, r2, reader, producer, consumer;
    int          ticket, issued_at, at, t1, t2, d1, d2, start;
    int          mark [3];
    int          not_due, missing, misnamed;
    logic [9:0]  x1, x2, x3, y1, y2;
    data_t       old_value;

    preload(0, WARPS - 1);
    traffic_defaults();

    // (a) FP results due while both entries of bank 2 hold SFU writes and
    // reads are pending there in every cycle. Each due result forces the
    // oldest entry out in the cycle before it arrives, so the reader of X1
    // dispatches FP_LATENCY + 3 cycles after the first FP dispatch and the
    // reader of X2 as much after the second.
    if (book_case("a")) begin
      set_write_policy(3, 15, 8);
      set_read_wait(15);
      start_series(2, 6);
      x1 = {4'd14, 6'(in_bank(14, 2, 1))};
      x2 = {4'd14, 6'(in_bank(14, 2, 2))};
      y1 = {4'd15, 6'(in_bank(15, 2, 1))};
      y2 = {4'd15, 6'(in_bank(15, 2, 2))};
      fill_entries(x1, x2);
      enqueue(fp_op(15, y1[5:0], -1, -1, -1), f1, ticket);
      enqueue(fp_op(15, y2[5:0], -1, -1, -1), f2, ticket);
      enqueue(sfu_op(14, in_bank(14, 0, 1), x1[5:0]), r1, ticket);
      enqueue(sfu_op(14, in_bank(14, 0, 2), x2[5:0]), r2, ticket);
      wait_fp_dispatch(f1, t1);
      wait_fp_dispatch(f2, t2);
      wait_sfu_dispatch(r1, d1);
      wait_sfu_dispatch(r2, d2);
      u_issue.gen_on = 0;
      $display("CASE book (a) due results meet full entries under reads: X written %0d, FP dispatch %0d and %0d, readers of X1 and X2 dispatched %0d and %0d",
               sfw_at[x1], t1, t2, d1, d2);
      check(d1 == t1 + FP_LATENCY + 3,
            $sformatf("book (a): reader of the oldest entry dispatched in cycle %0d, expected %0d (written in the cycle before the first due result)",
                      d1, t1 + FP_LATENCY + 3));
      check(d2 == t2 + FP_LATENCY + 3,
            $sformatf("book (a): reader of the second entry dispatched in cycle %0d, expected %0d (written in the cycle before the second due result)",
                      d2, t2 + FP_LATENCY + 3));
      drain("book (a)");
      run_op(fp_op(14, in_bank(14, 3, 1), x1[5:0], x2[5:0], -1), reader, issued_at, at);
      run_op(fp_op(15, in_bank(15, 3, 1), y1[5:0], y2[5:0], -1), reader, issued_at, at);
      check_status("book (a)");
      reg_expect(ADDR_STATUS, 16'h0000, "book (a) STATUS");
      set_write_policy(2, 4, 8);
      set_read_wait(8);
    end

    // (b) FP results into bank 0 one a cycle while an op reads two registers
    // of bank 0. With no read pending each result is written from the port
    // register. The first read wins in cycle 2, which leaves both entries
    // holding data, so the second waits behind a write in every cycle. After
    // READ_WAIT such cycles FP dispatch to bank 0 stops, the book empties in
    // FP_LATENCY + 2 cycles, one more write wins by threshold, and the read
    // is granted: issue to dispatch is at most READ_WAIT + FP_LATENCY + 9
    // cycles, one more than that sequence gives. The stream ops before the
    // reader read one register of bank 1 and those after it none, so that
    // the reader's issue cycle leaves no gap in the FP dispatches, which
    // would let the read win early.
    if (book_case("b")) begin
      for (int round = 0; round < 2; round++) begin
        int read_wait, bound, reader_ticket, first_fp, last_fp;
        op_t stream_op;
        read_wait = (round == 0) ? 1 : 15;
        bound     = read_wait + FP_LATENCY + 9;
        set_read_wait(read_wait);
        traffic_defaults();
        step(1);
        start = u_ref.fp_dispatches;
        for (int k = 0; k < 48; k++) begin
          enqueue(fp_op(k % 16, in_bank(k % 16, 0, k / 16), (k < 16) ? in_bank(k % 16, 1, 4) : -1, -1, -1),
                  stream_op, ticket);
          if (k == 0) f1 = stream_op;
          if (k == 15)
            enqueue(fp_op(13, in_bank(13, 2, 9 + round), in_bank(13, 0, 9), in_bank(13, 0, 10), -1), reader,
                    reader_ticket);
        end
        wait_issued(reader_ticket, issued_at);
        wait_fp_dispatch(reader, at);
        wait_fp_dispatch(stream_op, last_fp);
        first_fp = fp_dispatch_at[fp_control(f1)];
        $display("CASE book (b) READ_WAIT %0d: 48 FP writes of bank 0 dispatched in cycles %0d to %0d, reader of two bank 0 registers issued %0d, dispatched %0d cycles later (bound %0d)",
                 read_wait, first_fp, last_fp, issued_at, at - issued_at, bound);
        check(at - issued_at <= bound,
              $sformatf("book (b): read of bank 0 under a stream of FP writes at READ_WAIT %0d: issue to dispatch %0d cycles, bound %0d",
                        read_wait, at - issued_at, bound));
        check(at - issued_at > PIPE_CYCLES + 1,
              $sformatf("book (b): the second read of bank 0 at READ_WAIT %0d never waited behind the stream", read_wait));
        check(issued_at - first_fp > 2 * FP_LATENCY,
              "book (b): the reader issued before the stream of FP results reached bank 0");
        drain("book (b)");
        check_status("book (b)");
      end
      set_read_wait(8);
    end

    // (c) A result that is not due, for R, in the cycle in which a reader of
    // R issues: the dropped result is never counted, so the reader reads the
    // bank and dispatches five cycles after its issue with the old value
    if (book_case("c")) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [9:0] target;
        int         at_extra;
        target    = {4'd2, 6'(in_bank(2, bank, 5))};
        old_value = u_ref.rf[target];
        mark_returns(mark);
        at_extra       = cycle + 8;
        u_fp.extra_reg = target;
        u_fp.extra_at  = at_extra;
        ticket = u_issue.enqueue_from(fp_op(2, in_bank(2, bank ^ 2, 12), target[5:0], -1, -1), at_extra, reader);
        wait_issued(ticket, issued_at);
        wait_fp_dispatch(reader, at);
        drain("book (c)");
        return_events(mark, not_due, missing, misnamed);
        $display("CASE book (c) bank %0d: result not due at %0d, reader issued %0d, dispatched %0d cycles later",
                 bank, at_extra, issued_at, at - issued_at);
        check(issued_at == at_extra && fpw_at[target] == at_extra,
              $sformatf("book (c): reader issued in cycle %0d, result not due in cycle %0d", issued_at, fpw_at[target]));
        check(at - issued_at == PIPE_CYCLES,
              $sformatf("book (c): reader of a register whose result was dropped dispatched %0d cycles after its issue, expected %0d",
                        at - issued_at, PIPE_CYCLES));
        check(fp_dispatch_a[fp_control(reader)] === old_value, "book (c): reader did not get the value before the dropped result");
        check(not_due == 1 && missing == 0 && misnamed == 0,
              $sformatf("book (c): reference saw %0d results not due, %0d missing, %0d misnamed", not_due, missing, misnamed));
        reg_expect(ADDR_STATUS, 16'h0001, "book (c) STATUS after a result that was not due");
        clear_status();
      end
    end

    // (d) A result under a register of another bank than the due one: both
    // the named and the due register keep their old values. Then a due
    // result that never arrives: its register keeps its old value.
    if (book_case("d")) begin
      logic [9:0] intended, named;
      data_t      old_named;
      intended  = {4'd2, 6'(in_bank(2, 1, 6))};
      named     = {4'd2, 6'(in_bank(2, 2, 6))};
      old_value = u_ref.rf[intended];
      old_named = u_ref.rf[named];
      mark_returns(mark);
      u_fp.corrupt_mask  = intended ^ named;
      u_fp.corrupt_count = 1;
      run_op(fp_op(2, intended[5:0], -1, -1, -1), producer, issued_at, at);
      step(10);
      u_issue.pending[intended] = 1'b0;
      u_ref.writer[intended]    = 1'b0;
      drain("book (d)");
      return_events(mark, not_due, missing, misnamed);
      $display("CASE book (d) result for bank 1 returned under a register of bank 2 in cycle %0d: %0d not due, %0d missing",
               fpw_at[named], not_due, missing);
      check(fpw_at[named] == at + FP_LATENCY, "book (d): misnamed result not returned in its due cycle");
      check(not_due == 1 && missing == 1 && misnamed == 0,
            $sformatf("book (d): reference saw %0d results not due, %0d missing, %0d misnamed", not_due, missing, misnamed));
      reg_expect(ADDR_STATUS, 16'h0001, "book (d) STATUS after a result in another bank");
      read_back(intended, in_bank(2, 3, 6), old_value, "book (d) due register");
      read_back(named, in_bank(2, 0, 6), old_named, "book (d) named register");
      clear_status();

      intended  = {4'd2, 6'(in_bank(2, 1, 7))};
      old_value = u_ref.rf[intended];
      mark_returns(mark);
      u_fp.lose_count = 1;
      run_op(fp_op(2, intended[5:0], -1, -1, -1), producer, issued_at, at);
      step(10);
      u_issue.pending[intended] = 1'b0;
      u_ref.writer[intended]    = 1'b0;
      drain("book (d) lost");
      return_events(mark, not_due, missing, misnamed);
      $display("CASE book (d) due result never arrives (dispatch %0d): %0d missing", at, missing);
      check(fpw_at[intended] < at, "book (d): the lost result arrived");
      check(not_due == 0 && missing == 1 && misnamed == 0,
            $sformatf("book (d): reference saw %0d results not due, %0d missing, %0d misnamed", not_due, missing, misnamed));
      reg_expect(ADDR_STATUS, 16'h0001, "book (d) STATUS after a due result that never arrived");
      read_back(intended, in_bank(2, 3, 7), old_value, "book (d) lost result");
      clear_status();
    end

    // (e) A reader issued with its producer's fpw_valid finds the result in
    // the port register, one write, and dispatches four cycles later. Issued
    // a cycle later, the write is on the bank bus, and the reader reads the
    // bank in five.
    if (book_case("e")) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [9:0] target;
        int         producer_ticket, consumer_ticket, producer_issue;
        target = {4'd7, 6'(in_bank(7, bank, 8))};
        enqueue(fp_op(7, target[5:0], -1, -1, -1), producer, producer_ticket);
        enqueue(fp_op(7, in_bank(7, bank ^ 2, 13), target[5:0], -1, -1), consumer, consumer_ticket);
        wait_issued(consumer_ticket, issued_at);
        wait_fp_dispatch(consumer, at);
        $display("CASE book (e) bank %0d: writeback %0d, reader issued %0d, dispatched %0d cycles later",
                 bank, fpw_at[target], issued_at, at - issued_at);
        check(issued_at == fpw_at[target], "book (e): reader did not issue in the cycle of its producer's fpw_valid");
        check(at - issued_at == PIPE_CYCLES - 1,
              $sformatf("book (e): reader issued with fpw_valid dispatched %0d cycles after its issue, expected %0d",
                        at - issued_at, PIPE_CYCLES - 1));
        wait_until_quiet(2000, "book (e)");

        target = {4'd7, 6'(in_bank(7, bank, 9))};
        enqueue(fp_op(7, target[5:0], -1, -1, -1), producer, producer_ticket);
        wait_issued(producer_ticket, producer_issue);
        consumer_ticket = u_issue.enqueue_from(fp_op(7, in_bank(7, bank ^ 2, 14), target[5:0], -1, -1),
                                               producer_issue + 3 + FP_LATENCY + 1, consumer);
        wait_issued(consumer_ticket, issued_at);
        wait_fp_dispatch(consumer, at);
        $display("CASE book (e) bank %0d: writeback %0d, reader issued %0d, dispatched %0d cycles later",
                 bank, fpw_at[target], issued_at, at - issued_at);
        check(issued_at == fpw_at[target] + 1, "book (e): reader did not issue in the cycle after fpw_valid");
        check(at - issued_at == PIPE_CYCLES,
              $sformatf("book (e): reader issued a cycle after fpw_valid dispatched %0d cycles after its issue, expected %0d",
                        at - issued_at, PIPE_CYCLES));
        wait_until_quiet(2000, "book (e)");
      end
      check_status("book (e)");
    end

    // (f) WR_THRESHOLD 3 with both entries of bank 2 full under reads, with
    // and without a third write in the skid buffer: the skid buffer does not
    // count, so the oldest write waits for WR_WAIT in every round
    if (book_case("f")) begin
      int offsets [4];
      int waits   [4];
      for (int round = 0; round < 4; round++) begin
        int   wait_cycles, delay;
        logic third, held;
        wait_cycles = (round < 2) ? 6 : 12;
        third       = round[0];
        waits[round] = wait_cycles;
        set_write_policy(3, wait_cycles, 8);
        start_series(2, 6);
        x1 = {4'd14, 6'(in_bank(14, 2, 3 + round))};
        x2 = {4'd14, 6'(in_bank(14, 2, 8 + round))};
        x3 = {4'd13, 6'(in_bank(13, 2, 3 + round))};
        start = cycle;
        fill_entries(x1, x2);
        if (third) u_sfu.push_direct(x3, random_data(), 0);
        enqueue(sfu_op(14, in_bank(14, 0, 3 + round), x1[5:0]), r1, ticket);
        wait_sfu_dispatch(r1, d1);
        u_issue.gen_on = 0;
        delay = d1 - sfw_at[x1];
        offsets[round] = delay - wait_cycles;
        held = 1'b1;
        if (third) begin
          check(sfw_at[x3] > sfw_at[x2], "book (f): third write not taken after the two that fill the entries");
          for (int c = sfw_at[x3] + 1; c <= d1 - 3; c++) if (sfw_ready_at[c % 256]) held = 1'b0;
          check(held, "book (f): the third write left the skid buffer before the oldest entry was written");
        end
        $display("CASE book (f) WR_THRESHOLD 3, WR_WAIT %0d, %s: oldest write taken %0d, its reader dispatched %0d cycles later",
                 wait_cycles, third ? "third write in the skid buffer" : "skid buffer empty", sfw_at[x1], delay);
        check(delay > wait_cycles,
              $sformatf("book (f): oldest write captured %0d cycles after its transfer at WR_WAIT %0d", delay, wait_cycles));
        drain("book (f)");
      end
      for (int round = 1; round < 4; round++)
        check(offsets[round] == offsets[0],
              $sformatf("book (f): WR_WAIT %0d %s: write captured WR_WAIT + %0d cycles after its transfer, WR_WAIT + %0d without a third write at WR_WAIT %0d",
                        waits[round], round[0] ? "with a third write in the skid buffer" : "with an empty skid buffer",
                        offsets[round], offsets[0], waits[0]));
      check_status("book (f)");
    end

    // (g) An SFU result for the last free entry of bank 2, with an FP result
    // due in the next cycle: the SFU result leaves the skid buffer, and the
    // bank writes its oldest entry in that cycle. Then the same with the SFU
    // result a cycle later, when the FP result is in the port register: the
    // FP result takes the entry and the SFU result waits.
    if (book_case("g")) begin
      set_write_policy(3, 15, 8);
      set_read_wait(15);
      for (int round = 0; round < 2; round++) begin
        int offset;
        offset = 3 + round;
        start_series(2, 6);
        x1 = {4'd14, 6'(in_bank(14, 2, 12 + round))};
        x2 = {4'd14, 6'(in_bank(14, 2, 14 + round))};
        y1 = {4'd15, 6'(in_bank(15, 2, 12 + round))};
        start = cycle;
        u_sfu.push_direct(x1, random_data(), 0);
        while (sfw_at[x1] < start) step(1);
        enqueue(fp_op(15, y1[5:0], -1, -1, -1), f1, ticket);
        enqueue(sfu_op(14, in_bank(14, 0, 12 + round), x1[5:0]), r1, ticket);
        wait_fp_dispatch(f1, t1);
        u_sfu.push_direct(x2, random_data(), t1 + offset);
        wait_sfu_dispatch(r1, d1);
        while (sfw_at[x2] < start) step(1);
        step(2);
        u_issue.gen_on = 0;
        $display("CASE book (g) SFU write %0d cycles after an FP dispatch to bank 2 with one entry free: taken %0d, sfw_ready %b%b%b from cycle %0d, reader of the oldest entry dispatched %0d cycles after the FP dispatch",
                 offset, sfw_at[x2], sfw_ready_at[(t1 + offset + 1) % 256], sfw_ready_at[(t1 + offset + 2) % 256],
                 sfw_ready_at[(t1 + offset + 3) % 256], t1 + offset + 1, d1 - t1);
        check(sfw_at[x2] == t1 + offset, "book (g): SFU write not taken in the cycle it was offered");
        if (round == 0) begin
          check(!sfw_ready_at[(t1 + 4) % 256] && sfw_ready_at[(t1 + 5) % 256],
                "book (g): SFU result for the last free entry did not leave the skid buffer in the cycle before the FP result was due");
          check(d1 == t1 + FP_LATENCY + 3,
                $sformatf("book (g): oldest entry written %0d cycles after the FP dispatch, expected %0d",
                          d1 - t1 - 3, FP_LATENCY));
        end else begin
          check(!sfw_ready_at[(t1 + 5) % 256] && !sfw_ready_at[(t1 + 6) % 256],
                "book (g): SFU result left the skid buffer while the FP result in the port register took the last entry");
          check(d1 > t1 + FP_LATENCY + 3, "book (g): oldest entry written ahead of reads with no result due after it");
        end
        drain("book (g)");
        run_op(fp_op(14, in_bank(14, 3, 12 + round), x1[5:0], x2[5:0], y1[5:0]), reader, issued_at, at);
        check_status("book (g)");
      end
      set_write_policy(2, 4, 8);
      set_read_wait(8);
    end

    // (h) Due cycle: a result at exactly its dispatch + FP_LATENCY is taken,
    // and one a cycle early or late is dropped and flagged
    if (book_case("h")) begin
      for (int round = 0; round < 3; round++) begin
        logic [9:0] target;
        int         shift;
        shift     = (round == 0) ? 0 : (round == 1) ? -1 : 1;
        target    = {4'd3, 6'(in_bank(3, 1, 8 + round))};
        old_value = u_ref.rf[target];
        mark_returns(mark);
        u_fp.shift_next = shift;
        run_op(fp_op(3, target[5:0], -1, -1, -1), producer, issued_at, at);
        drain("book (h)");
        return_events(mark, not_due, missing, misnamed);
        $display("CASE book (h) result %0d cycles after its dispatch: %0d not due, %0d missing",
                 fpw_at[target] - at, not_due, missing);
        check(fpw_at[target] == at + FP_LATENCY + shift, "book (h): shifted result not returned in its cycle");
        if (shift == 0) begin
          check(not_due == 0 && missing == 0, "book (h): result on time counted as an error by the reference");
          reg_expect(ADDR_STATUS, 16'h0000, "book (h) STATUS after a result on time");
          read_back(target, in_bank(3, 3, 8 + round), fp_result('0, '0, '0), "book (h) result on time");
        end else begin
          check(not_due == 1 && missing == 1, "book (h): shifted result not seen as dropped and missing by the reference");
          reg_expect(ADDR_STATUS, 16'h0001, "book (h) STATUS after a shifted result");
          read_back(target, in_bank(3, 3, 8 + round), old_value, "book (h) shifted result");
          clear_status();
        end
      end
    end

    // (i) Core reset of the minimum length one cycle after an FP dispatch:
    // the result arrives in reset and is ignored, and nothing is flagged
    if (book_case("i")) begin
      logic [9:0] target;
      int         cycles;
      core_reset_cycles(cycles);
      target    = {4'd5, 6'(in_bank(5, 2, 8))};
      old_value = u_ref.rf[target];
      enqueue(fp_op(5, target[5:0], -1, -1, -1), producer, ticket);
      wait_fp_dispatch(producer, at);
      #(DRIVE_EARLY);
      rst_n = 1'b0;
      step(cycles - 1);
      release_core_with_traffic("book (i)");
      drain("book (i)");
      $display("CASE book (i) core reset one cycle after an FP dispatch (%0d), result returned in cycle %0d",
               at, fpw_at[target]);
      check(fpw_at[target] == at + FP_LATENCY, "book (i): the FP result was not returned during the reset");
      reg_expect(ADDR_STATUS, 16'h0000, "book (i) STATUS after the reset");
      read_back(target, in_bank(5, 0, 8), old_value, "book (i) result returned in reset");
      reload_unknown();
    end

    // (j) STATUS access and an error event in one cycle. With the core clock
    // stopped while the request arrives, a read and a clearing write each
    // take effect a fixed number of cycles after the restart. Over a sweep
    // of the event, the read sees the events before its cycle, and the
    // clearing write must keep every event that the read misses.
    if (book_case("j")) begin
      logic [9:0]  target;
      logic [15:0] value;
      logic        seen [14];
      logic        kept [14];
      int          seen_step, kept_step;
      logic        ordered;
      string       pattern;
      target = {4'd6, 6'(in_bank(6, 3, 15))};
      for (int index = 0; index < 14; index++) begin
        paused_status_access(1'b0, index - 3, target, value);
        seen[index] = value[0];
        clear_status();
        u_fp.extra_reg = target;
        u_fp.extra_at  = cycle + 3;
        step(12);
        paused_status_access(1'b1, index - 3, target, value);
        reg_read(ADDR_STATUS, value);
        kept[index] = value[0];
        clear_status();
      end
      seen_step = -1;
      kept_step = -1;
      ordered   = 1'b1;
      pattern   = "";
      for (int index = 0; index < 14; index++) begin
        if (!seen[index] && seen_step < 0) seen_step = index;
        if (kept[index] && kept_step < 0) kept_step = index;
        if (seen_step >= 0 && seen[index]) ordered = 1'b0;
        if (kept_step >= 0 && !kept[index]) ordered = 1'b0;
        pattern = {pattern, $sformatf(" %0d:%b%b", index - 3, seen[index], kept[index])};
      end
      $display("CASE book (j) error event at offsets from the clock restart, seen by a read and kept after a clear:%s", pattern);
      check(ordered && seen_step > 0 && kept_step > 0,
            "book (j): STATUS read and clear do not each split the event offsets into one before and one after");
      check(kept_step == seen_step,
            $sformatf("book (j): the read misses events from offset %0d on, the clearing write keeps them from offset %0d on",
                      seen_step - 3, kept_step - 3));
    end
  endtask

  initial begin
    string test_list[$];
    string part;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    #0.001;
    traffic_defaults();
    $display("bench: test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);
    power_up();
    // A run may name several tests, separated by commas, run in turn.
    test_list = {};
    part      = "";
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        test_list.push_back(part);
        part = "";
      end else begin
        part = {part, test_name[i]};
      end
    end
    test_list.push_back(part);

    foreach (test_list[i]) begin
      case (test_list[i])
        "workload":     run_workload(0);
        "workload_two": run_workload(1);
        "latency":      run_latency();
        "peak":         run_peak();
        "mixed":        run_mixed();
        "ring":         run_ring();
        "resets":       run_resets();
        "hazards":      run_hazards();
        "random":       run_random();
        "config":       run_config();
        "fp_error":     run_fp_error();
        "book":         run_book();
        default: begin
          check(1'b0, {"unknown test ", test_list[i]});
          end_fail("bad test name");
        end
      endcase
    end
    finish_run();
  end

endmodule
