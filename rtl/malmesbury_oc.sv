// ===========================================================================
// malmesbury_oc.sv: operand collector and writeback arbiter top
// ===========================================================================

module malmesbury_oc
  import oc_pkg::*;
#(
  parameter int         COLLECTORS = 5,
  parameter logic [5:0] RING_NODE  = 6'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [63:0]  issue_op,

  output logic         fpd_valid,
  output logic [31:0]  fpd_ctl,
  output logic [511:0] fpd_a,
  output logic [511:0] fpd_b,
  output logic [511:0] fpd_c,

  output logic         sfd_valid,
  input  logic         sfd_ready,
  output logic [15:0]  sfd_ctl,
  output logic [511:0] sfd_a,

  input  logic         fpw_valid,
  input  logic [9:0]   fpw_reg,
  input  logic [511:0] fpw_data,

  input  logic         sfw_valid,
  output logic         sfw_ready,
  input  logic [9:0]   sfw_reg,
  input  logic [511:0] sfw_data,

  input  logic         l1_in_valid,
  input  logic [543:0] l1_in_data,
  output logic         l1_out_valid,
  output logic [543:0] l1_out_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  // Chains are stitched into the netlist, so the RTL leaves scan_in open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst;
  logic ring_rst;
  logic core_in_reset;
  logic ring_in_reset;

  oc_reset_sync u_sync_rst (
    .clk           (clk),
    .reset_n_async (rst_n),
    .rst           (rst)
  );

  oc_reset_sync u_sync_ring_rst (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .rst           (ring_rst)
  );

  oc_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  oc_sync #(.WIDTH(1)) u_sync_ring_reset (
    .clk (clk),
    .d   (ring_rst),
    .q   (ring_in_reset)
  );

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================
  logic                  request_toggle;
  logic                  request_toggle_sync;
  logic                  request_write;
  logic [7:0]            request_addr;
  logic [15:0]           request_wdata;
  logic                  acknowledge_toggle;
  logic                  acknowledge_toggle_sync;
  logic [15:0]           acknowledge_rdata;
  logic                  access_valid;
  logic                  access_write;
  logic [7:0]            access_addr;
  logic [15:0]           access_wdata;
  logic [15:0]           access_rdata;
  logic [COLLECTORS-1:0] coll_en;
  logic [1:0]            wr_threshold;
  logic [WAIT_WIDTH-1:0] wr_wait;
  logic [WAIT_WIDTH-1:0] sfu_wait;
  logic [WAIT_WIDTH-1:0] read_wait;
  logic [BANKS-1:0]      conflict_event;
  logic [BANKS-1:0]      conflict_event_q;
  logic                  fp_return_error_q;

  oc_ring_node #(.RING_NODE(RING_NODE)) u_ring_node (
    .ring_clk           (ring_clk),
    .rst                (ring_rst),
    .core_in_reset      (core_in_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle_sync),
    .acknowledge_rdata  (acknowledge_rdata)
  );

  oc_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_toggle_sync)
  );

  oc_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_toggle_sync)
  );

  oc_ring_bridge u_ring_bridge (
    .clk                (clk),
    .rst                (rst),
    .ring_in_reset      (ring_in_reset),
    .request_toggle     (request_toggle_sync),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata)
  );

  oc_config #(.COLLECTORS(COLLECTORS)) u_config (
    .clk             (clk),
    .rst             (rst),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .conflict_event  (conflict_event_q),
    .fp_return_error (fp_return_error_q),
    .coll_en         (coll_en),
    .wr_threshold    (wr_threshold),
    .wr_wait         (wr_wait),
    .sfu_wait        (sfu_wait),
    .read_wait       (read_wait)
  );

  // ==========================================================================
  // Load-return stations
  // ==========================================================================
  logic               l1_mid_valid;
  logic [L1_WIDTH-1:0] l1_mid_data;

  oc_l1_station u_l1_station0 (
    .clk              (clk),
    .rst              (rst),
    .gate_test_enable (scan_en),
    .in_valid         (l1_in_valid),
    .in_data          (l1_in_data),
    .out_valid        (l1_mid_valid),
    .out_data         (l1_mid_data)
  );

  oc_l1_station u_l1_station1 (
    .clk              (clk),
    .rst              (rst),
    .gate_test_enable (scan_en),
    .in_valid         (l1_mid_valid),
    .in_data          (l1_mid_data),
    .out_valid        (l1_out_valid),
    .out_data         (l1_out_data)
  );

  // ==========================================================================
  // Writeback ports
  // ==========================================================================
  logic [BANKS-1:0]      due_next;
  logic [BANKS-1:0]      port_due;
  logic [TAG_WIDTH-1:0]  port_reg;
  logic                  port_load;
  logic                  fp_return_error;
  logic                  skid_valid;
  logic [TAG_WIDTH-1:0]  skid_reg;
  logic [BANKS-1:0]      skid_bank;
  logic                  skid_load;
  logic                  skid_blocking;
  logic [BANKS-1:0]      skid_take;
  logic [BANKS-1:0]      fp_reserve;
  logic [TAG_WIDTH-1:0]  fp_tag;

  oc_wb_ports u_wb_ports (
    .clk             (clk),
    .rst             (rst),
    .fpw_valid       (fpw_valid),
    .fpw_reg         (fpw_reg),
    .sfw_valid       (sfw_valid),
    .sfw_reg         (sfw_reg),
    .sfw_ready       (sfw_ready),
    .fp_reserve      (fp_reserve),
    .fp_tag          (fp_tag),
    .skid_take       (|skid_take),
    .sfu_wait        (sfu_wait),
    .due_next        (due_next),
    .port_due        (port_due),
    .port_reg        (port_reg),
    .port_load       (port_load),
    .fp_return_error (fp_return_error),
    .skid_valid      (skid_valid),
    .skid_reg        (skid_reg),
    .skid_bank       (skid_bank),
    .skid_load       (skid_load),
    .skid_blocking   (skid_blocking)
  );

  // ==========================================================================
  // Writeback queues and bank arbiters
  // ==========================================================================
  logic [BANKS-1:0][ENTRIES-1:0][1:0]           entry_state;
  logic [BANKS-1:0][ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag;
  logic [BANKS-1:0]                             candidate_valid;
  logic [BANKS-1:0]                             candidate_entry;
  logic [BANKS-1:0]                             candidate_direct;
  logic [BANKS-1:0][TAG_WIDTH-1:0]              candidate_tag;
  logic [BANKS-1:0][WAIT_WIDTH-1:0]             candidate_wait;
  logic [BANKS-1:0][1:0]                        present_count;
  logic [BANKS-1:0]                             write_forced;
  logic [BANKS-1:0][ENTRIES-1:0]                write_grant_entry;
  logic [BANKS-1:0][ENTRIES-1:0]                capture_grant;
  logic [BANKS-1:0]                             read_blocking;
  logic [BANKS-1:0]                             fp_held;
  logic [BANKS-1:0][ENTRIES-1:0]                entry_load;
  logic [BANKS-1:0][ENTRIES-1:0]                entry_from_skid;
  logic [BANKS-1:0]                             write_grant;
  logic [BANKS-1:0]                             direct_grant;
  logic                                         port_grant;
  logic [BANKS-1:0][COLLECTORS-1:0]             read_request;
  logic [BANKS-1:0][COLLECTORS-1:0][ROW_WIDTH-1:0] read_row;
  logic [BANKS-1:0][COLLECTORS-1:0]             read_grant;
  logic [BANKS-1:0]                             bank_ce;
  logic [BANKS-1:0]                             bank_we;
  logic [BANKS-1:0][ROW_WIDTH-1:0]              bank_addr;
  logic [COLLECTORS-1:0][COLLECTORS-1:0]        older;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    oc_wb_queue u_wb_queue (
      .clk               (clk),
      .rst               (rst),
      .port_due          (port_due[b]),
      .port_reg          (port_reg),
      .skid_valid        (skid_valid),
      .skid_reg          (skid_reg),
      .skid_in_bank      (skid_bank[b]),
      .due_next          (due_next[b]),
      .write_grant       (write_grant[b]),
      .entry_state       (entry_state[b]),
      .entry_tag         (entry_tag[b]),
      .candidate_valid   (candidate_valid[b]),
      .candidate_entry   (candidate_entry[b]),
      .candidate_direct  (candidate_direct[b]),
      .candidate_tag     (candidate_tag[b]),
      .candidate_wait    (candidate_wait[b]),
      .present_count     (present_count[b]),
      .write_forced      (write_forced[b]),
      .write_grant_entry (write_grant_entry[b]),
      .skid_take         (skid_take[b]),
      .entry_load        (entry_load[b]),
      .entry_from_skid   (entry_from_skid[b])
    );

    oc_bank_arbiter #(.COLLECTORS(COLLECTORS)) u_bank_arbiter (
      .clk             (clk),
      .rst             (rst),
      .read_request    (read_request[b]),
      .read_row        (read_row[b]),
      .older           (older),
      .candidate_valid (candidate_valid[b]),
      .candidate_tag   (candidate_tag[b]),
      .candidate_wait  (candidate_wait[b]),
      .present_count   (present_count[b]),
      .write_forced    (write_forced[b]),
      .wr_threshold    (wr_threshold),
      .wr_wait         (wr_wait),
      .read_wait       (read_wait),
      .write_grant     (write_grant[b]),
      .read_grant      (read_grant[b]),
      .bank_ce         (bank_ce[b]),
      .bank_we         (bank_we[b]),
      .bank_addr       (bank_addr[b]),
      .conflict_event  (conflict_event[b]),
      .read_blocking   (read_blocking[b])
    );

    // A direct grant writes from the port register and is captured by the
    // port's register, not by the entry that it takes.
    assign direct_grant[b]  = write_grant[b] && candidate_direct[b];
    assign capture_grant[b] = candidate_direct[b] ? '0 : write_grant_entry[b];

    // Waits that hold FP dispatch to this bank
    assign fp_held[b] = (skid_blocking && skid_bank[b]) || read_blocking[b];
  end

  assign port_grant = |direct_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_event_q  <= '0;
      fp_return_error_q <= 1'b0;
    end else begin
      conflict_event_q  <= conflict_event;
      fp_return_error_q <= fp_return_error;
    end
  end

  // ==========================================================================
  // Issue and collectors
  // ==========================================================================
  logic [COLLECTORS-1:0]                           allocate;
  logic [OP_WIDTH-1:0]                             allocate_op;
  logic [SLOTS-1:0]                                allocate_used;
  logic [SLOTS-1:0]                                allocate_waiting;
  logic [SLOTS-1:0]                                allocate_capture;
  logic [COLLECTORS-1:0]                           releasing;
  logic [COLLECTORS-1:0]                           reusable;
  logic [COLLECTORS-1:0]                           busy;
  logic [COLLECTORS-1:0]                           ready;
  logic [COLLECTORS-1:0]                           unit;
  logic [COLLECTORS-1:0][WARP_WIDTH-1:0]           warp;
  logic [COLLECTORS-1:0][REG_WIDTH-1:0]            dest;
  logic [COLLECTORS-1:0][BANKS-1:0]                dest_bank;
  logic [COLLECTORS-1:0][OPCODE_WIDTH-1:0]         opcode;
  logic [COLLECTORS-1:0][MODIFIER_WIDTH-1:0]       modifier;
  logic [COLLECTORS-1:0][SLOTS-1:0]                used;
  logic [COLLECTORS-1:0][SLOTS-1:0]                pending;
  logic [COLLECTORS-1:0][SLOTS-1:0][TAG_WIDTH-1:0] slot_tag;
  logic [COLLECTORS-1:0][SLOTS-1:0]                slot_load_next;
  logic [COLLECTORS-1:0][SLOTS-1:0][BANKS-1:0]     slot_bank_next;

  oc_issue #(.COLLECTORS(COLLECTORS)) u_issue (
    .clk              (clk),
    .rst              (rst),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_op         (issue_op),
    .coll_en          (coll_en),
    .busy             (busy),
    .releasing        (reusable),
    .port_valid       (|port_due),
    .port_reg         (port_reg),
    .port_grant       (port_grant),
    .skid_valid       (skid_valid),
    .skid_reg         (skid_reg),
    .entry_state      (entry_state),
    .entry_tag        (entry_tag),
    .capture_grant    (capture_grant),
    .allocate         (allocate),
    .allocate_op      (allocate_op),
    .allocate_used    (allocate_used),
    .allocate_waiting (allocate_waiting),
    .allocate_capture (allocate_capture),
    .older            (older)
  );

  for (genvar c = 0; c < COLLECTORS; c++) begin : g_collector
    logic [BANKS-1:0]                 collector_grant;
    logic [BANKS-1:0]                 collector_request;
    logic [BANKS-1:0][ROW_WIDTH-1:0]  collector_row;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_port
      assign collector_grant[b] = read_grant[b][c];
      assign read_request[b][c] = collector_request[b];
      assign read_row[b][c]     = collector_row[b];
    end

    oc_collector u_collector (
      .clk               (clk),
      .rst               (rst),
      .allocate          (allocate[c]),
      .allocate_op       (allocate_op),
      .allocate_used     (allocate_used),
      .allocate_waiting  (allocate_waiting),
      .allocate_capture  (allocate_capture),
      .release_now       (releasing[c]),
      .read_grant        (collector_grant),
      .write_grant_entry (capture_grant),
      .entry_tag         (entry_tag),
      .port_grant        (port_grant),
      .port_reg          (port_reg),
      .busy              (busy[c]),
      .ready             (ready[c]),
      .unit              (unit[c]),
      .warp              (warp[c]),
      .dest              (dest[c]),
      .dest_bank         (dest_bank[c]),
      .opcode            (opcode[c]),
      .modifier          (modifier[c]),
      .read_request      (collector_request),
      .read_row          (collector_row),
      .used              (used[c]),
      .pending           (pending[c]),
      .slot_tag          (slot_tag[c]),
      .slot_load_next    (slot_load_next[c]),
      .slot_bank_next    (slot_bank_next[c])
    );
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  logic                             fp_load;
  logic [SLOTS-1:0][COLLECTORS-1:0] fp_select;
  logic                             sfu_load;
  logic [COLLECTORS-1:0]            sfu_select;

  oc_dispatch #(.COLLECTORS(COLLECTORS)) u_dispatch (
    .clk          (clk),
    .rst          (rst),
    .ready        (ready),
    .unit         (unit),
    .warp         (warp),
    .dest         (dest),
    .dest_bank    (dest_bank),
    .opcode       (opcode),
    .modifier     (modifier),
    .used         (used),
    .pending      (pending),
    .slot_tag     (slot_tag),
    .older        (older),
    .fp_held      (fp_held),
    .skid_valid   (skid_valid),
    .skid_reg     (skid_reg),
    .sfd_ready    (sfd_ready),
    .releasing    (releasing),
    .reusable     (reusable),
    .fp_reserve   (fp_reserve),
    .fp_tag       (fp_tag),
    .fp_load      (fp_load),
    .fp_select    (fp_select),
    .sfu_load     (sfu_load),
    .sfu_select   (sfu_select),
    .fpd_valid    (fpd_valid),
    .fpd_ctl      (fpd_ctl),
    .sfd_valid    (sfd_valid),
    .sfd_ctl      (sfd_ctl)
  );

  // ==========================================================================
  // Register banks
  // ==========================================================================
  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_rdata;
  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_wdata;

  oc_bank #(.BANK(0)) u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  oc_bank #(.BANK(1)) u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  oc_bank #(.BANK(2)) u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  oc_bank #(.BANK(3)) u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // Datapath slices
  // ==========================================================================
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [BANKS-1:0][SLICE_WIDTH-1:0] slice_read;
    logic [BANKS-1:0][SLICE_WIDTH-1:0] slice_write;
    logic [SLOTS-1:0][SLICE_WIDTH-1:0] slice_fpd;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_bits
      assign slice_read[b]                           = bank_rdata[b][k*SLICE_WIDTH +: SLICE_WIDTH];
      assign bank_wdata[b][k*SLICE_WIDTH +: SLICE_WIDTH] = slice_write[b];
    end

    oc_slice #(.COLLECTORS(COLLECTORS)) u_slice (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .read_data       (slice_read),
      .write_data      (slice_write),
      .fpw_data        (fpw_data[k*SLICE_WIDTH +: SLICE_WIDTH]),
      .sfw_data        (sfw_data[k*SLICE_WIDTH +: SLICE_WIDTH]),
      .port_load       (port_load),
      .skid_load       (skid_load),
      .entry_load      (entry_load),
      .entry_from_skid (entry_from_skid),
      .write_from_port (direct_grant),
      .write_entry     (candidate_entry),
      .bus_write_next  (write_grant),
      .bus_entry_next  (candidate_entry),
      .slot_load_next  (slot_load_next),
      .slot_bank_next  (slot_bank_next),
      .fp_load         (fp_load),
      .fp_select       (fp_select),
      .sfu_load        (sfu_load),
      .sfu_select      (sfu_select),
      .fpd_data        (slice_fpd),
      .sfd_data        (sfd_a[k*SLICE_WIDTH +: SLICE_WIDTH])
    );

    assign fpd_a[k*SLICE_WIDTH +: SLICE_WIDTH] = slice_fpd[0];
    assign fpd_b[k*SLICE_WIDTH +: SLICE_WIDTH] = slice_fpd[1];
    assign fpd_c[k*SLICE_WIDTH +: SLICE_WIDTH] = slice_fpd[2];
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  assign scan_out = '0;

endmodule
