// ===========================================================================
// oc_wb_queue.sv: writeback entries and allocator of one bank
// ===========================================================================

module oc_wb_queue
  import oc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               port_due,
  input  logic [TAG_WIDTH-1:0]               port_reg,
  input  logic                               skid_valid,
  input  logic [TAG_WIDTH-1:0]               skid_reg,
  input  logic                               skid_in_bank,
  input  logic                               due_next,

  input  logic                               write_grant,

  output logic [ENTRIES-1:0][1:0]            entry_state,
  output logic [ENTRIES-1:0][TAG_WIDTH-1:0]  entry_tag,

  output logic                               candidate_valid,
  output logic                               candidate_entry,
  output logic                               candidate_direct,
  output logic [TAG_WIDTH-1:0]               candidate_tag,
  output logic [WAIT_WIDTH-1:0]              candidate_wait,
  output logic [1:0]                         present_count,
  output logic                               write_forced,
  output logic [ENTRIES-1:0]                 write_grant_entry,

  output logic                               skid_take,

  output logic [ENTRIES-1:0]                 entry_load,
  output logic [ENTRIES-1:0]                 entry_from_skid
);

  logic [ENTRIES-1:0][WAIT_WIDTH-1:0] entry_wait;
  logic                               older_entry;

  // --------------------------------------------------------------------------
  // Allocator, FP port register first
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] filled;
  logic               port_entry;
  logic [ENTRIES-1:0] fill;
  logic               skid_here;
  logic [ENTRIES-1:0] skid_open;
  logic               skid_entry;
  logic [ENTRIES-1:0] skid_fill;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      filled[e] = entry_state[e] == ENTRY_FILLED;
    end
  end

  // A free entry, or one in its bank-bus cycle, can be taken
  assign open = ~filled;

  // The forced write keeps an entry open for every due result.
  assign port_entry = !open[0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill[e]      = port_due && port_entry == 1'(e);
      skid_open[e] = open[e] && !fill[e];
    end
  end

  assign skid_here  = skid_valid && skid_in_bank;
  assign skid_take  = skid_here && |skid_open;
  assign skid_entry = !skid_open[0];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      skid_fill[e] = skid_take && skid_entry == 1'(e);
    end
  end

  assign entry_load      = fill | skid_fill;
  assign entry_from_skid = skid_fill;

  // --------------------------------------------------------------------------
  // Write candidate
  // --------------------------------------------------------------------------
  // A filled entry is always older than the port register's result, which
  // goes directly only when no entry is filled. It then takes entry 0, so
  // the choice reads no port state. The allocation order matters only when
  // both entries are filled.
  assign candidate_entry  = filled[1] && (!filled[0] || older_entry);
  assign candidate_direct = port_due && !(|filled);
  assign candidate_valid  = |filled || port_due;
  assign candidate_tag    = candidate_direct ? port_reg : entry_tag[candidate_entry];
  assign candidate_wait   = candidate_direct ? '0 : entry_wait[candidate_entry];
  assign present_count    = 2'(filled[0]) + 2'(filled[1]) + 2'(port_due);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_grant_entry[e] = write_grant && candidate_entry == 1'(e);
    end
  end

  // --------------------------------------------------------------------------
  // Forced write
  // --------------------------------------------------------------------------
  // With a result due in the next cycle, the bank must not end this cycle
  // with both entries holding data. The skid buffer's request stands in for
  // its fill, because it finds no entry only when the other two already
  // make two.
  logic [2:0] data_count;

  assign data_count   = 3'(filled[0]) + 3'(filled[1]) + 3'(port_due) + 3'(skid_here);
  assign write_forced = due_next && data_count >= 3'd2;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][1:0] state_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e] = entry_state[e];
      if (write_grant_entry[e]) begin
        state_next[e] = ENTRY_BUS;
      end else if (fill[e] || skid_fill[e]) begin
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
        if (skid_fill[e]) begin
          entry_wait[e] <= '0;
        end else if (fill[e]) begin
          entry_wait[e] <= WAIT_WIDTH'(1);
        end else if (filled[e] && entry_wait[e] != '1) begin
          entry_wait[e] <= entry_wait[e] + 1'b1;
        end
      end

      // Allocation order, the FP result ahead of an SFU result taken with it
      if (|fill) begin
        older_entry <= skid_take ? port_entry : !port_entry;
      end else if (skid_take) begin
        older_entry <= !skid_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (skid_fill[e]) begin
        entry_tag[e] <= skid_reg;
      end else if (fill[e]) begin
        entry_tag[e] <= port_reg;
      end
    end
  end

endmodule
