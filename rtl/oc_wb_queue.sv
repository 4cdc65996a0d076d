// ===========================================================================
// oc_wb_queue.sv: writeback entries and allocator of one bank
// ===========================================================================

module oc_wb_queue
  import oc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               port_valid,
  input  logic [TAG_WIDTH-1:0]               port_reg,
  input  logic                               port_in_bank,
  input  logic                               skid_valid,
  input  logic [TAG_WIDTH-1:0]               skid_reg,
  input  logic                               skid_in_bank,
  input  logic                               skid_blocking,

  input  logic                               write_grant,
  input  logic                               fp_reserve,
  input  logic [TAG_WIDTH-1:0]               fp_tag,

  output logic [ENTRIES-1:0][1:0]            entry_state,
  output logic [ENTRIES-1:0][TAG_WIDTH-1:0]  entry_tag,
  output logic                               port_accepted,
  output logic                               fp_return_error,

  output logic                               candidate_valid,
  output logic                               candidate_entry,
  output logic                               candidate_direct,
  output logic [TAG_WIDTH-1:0]               candidate_tag,
  output logic [WAIT_WIDTH-1:0]              candidate_wait,
  output logic [1:0]                         present_count,
  output logic [ENTRIES-1:0]                 write_grant_entry,

  output logic                               skid_take,
  output logic                               fp_available,

  output logic [ENTRIES-1:0]                 entry_load,
  output logic [ENTRIES-1:0]                 entry_from_skid
);

  logic [ENTRIES-1:0][WAIT_WIDTH-1:0] entry_wait;
  logic                               older_entry;

  // --------------------------------------------------------------------------
  // FP return
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] reserved;
  logic               reservation_any;
  logic               reservation_entry;
  logic               port_here;
  logic [ENTRIES-1:0] fill;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      reserved[e] = entry_state[e] == ENTRY_RESERVED;
    end
  end

  assign reservation_any   = |reserved;
  assign reservation_entry = reserved[older_entry] ? older_entry : !older_entry;
  assign port_here         = port_valid && port_in_bank;
  assign port_accepted     = port_here && reservation_any;
  assign fp_return_error   = port_here &&
                             (!reservation_any || entry_tag[reservation_entry] != port_reg);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill[e] = port_accepted && reservation_entry == 1'(e);
    end
  end

  // --------------------------------------------------------------------------
  // Write candidate
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] present;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      present[e] = entry_state[e] == ENTRY_FILLED || fill[e];
    end
  end

  assign candidate_valid  = |present;
  assign candidate_entry  = present[older_entry] ? older_entry : !older_entry;
  assign candidate_direct = fill[candidate_entry];
  assign candidate_tag    = candidate_direct ? port_reg : entry_tag[candidate_entry];
  assign candidate_wait   = entry_wait[candidate_entry];
  assign present_count    = 2'(present[0]) + 2'(present[1]);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_grant_entry[e] = write_grant && candidate_entry == 1'(e);
    end
  end

  // --------------------------------------------------------------------------
  // Allocator, SFU first
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] open;
  logic               skid_here;
  logic               skid_entry;
  logic [ENTRIES-1:0] skid_fill;
  logic [ENTRIES-1:0] fp_open;
  logic               fp_entry;
  logic [ENTRIES-1:0] fp_take;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      open[e] = entry_state[e] == ENTRY_FREE || entry_state[e] == ENTRY_BUS;
    end
  end

  assign skid_here  = skid_valid && skid_in_bank;
  assign skid_take  = skid_here && |open;
  assign skid_entry = !open[0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      skid_fill[e] = skid_take && skid_entry == 1'(e);
      fp_open[e]   = open[e] && !skid_fill[e];
    end
  end

  // An SFU result that has waited too long stops new reservations here, so
  // the next entry to drain goes to it.
  assign fp_available = |fp_open && !(skid_here && skid_blocking);
  assign fp_entry     = !fp_open[0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fp_take[e] = fp_reserve && fp_entry == 1'(e);
    end
  end

  assign entry_load      = fill | skid_fill;
  assign entry_from_skid = skid_fill;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][1:0] state_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e] = entry_state[e];
      if (skid_fill[e]) begin
        state_next[e] = ENTRY_FILLED;
      end else if (fp_take[e]) begin
        state_next[e] = ENTRY_RESERVED;
      end else if (write_grant_entry[e]) begin
        state_next[e] = ENTRY_BUS;
      end else if (fill[e]) begin
        state_next[e] = ENTRY_FILLED;
      end else if (entry_state[e] == ENTRY_BUS) begin
        state_next[e] = ENTRY_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_state <= '0;
      entry_wait  <= '0;
      older_entry <= 1'b0;
    end else begin
      entry_state <= state_next;
      for (int e = 0; e < ENTRIES; e++) begin
        if (skid_fill[e] || fp_take[e]) begin
          entry_wait[e] <= '0;
        end else if (fill[e]) begin
          entry_wait[e] <= WAIT_WIDTH'(1);
        end else if (entry_state[e] == ENTRY_FILLED && entry_wait[e] != '1) begin
          entry_wait[e] <= entry_wait[e] + 1'b1;
        end
      end

      // Allocation order, the SFU result ahead of a reservation made with it
      if (skid_take) begin
        older_entry <= (|fp_take) ? skid_entry : !skid_entry;
      end else if (|fp_take) begin
        older_entry <= !fp_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (skid_fill[e]) begin
        entry_tag[e] <= skid_reg;
      end else if (fp_take[e]) begin
        entry_tag[e] <= fp_tag;
      end else if (fill[e]) begin
        entry_tag[e] <= port_reg;
      end
    end
  end

endmodule
