// ===========================================================================
// oc_collector.sv: one collector unit, operation and slot state
// ===========================================================================

module oc_collector
  import oc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  input  logic                                       allocate,
  input  logic [OP_WIDTH-1:0]                        allocate_op,
  input  logic [SLOTS-1:0]                           allocate_used,
  input  logic [SLOTS-1:0]                           allocate_waiting,
  input  logic [SLOTS-1:0]                           allocate_capture,
  input  logic                                       release_now,

  input  logic [BANKS-1:0]                           read_grant,
  input  logic [BANKS-1:0][ENTRIES-1:0]              write_grant_entry,
  input  logic [BANKS-1:0][ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag,
  input  logic                                       port_grant,
  input  logic [TAG_WIDTH-1:0]                       port_reg,

  output logic                                       busy,
  output logic                                       ready,
  output logic                                       unit,
  output logic [WARP_WIDTH-1:0]                      warp,
  output logic [REG_WIDTH-1:0]                       dest,
  output logic [BANKS-1:0]                           dest_bank,
  output logic [OPCODE_WIDTH-1:0]                    opcode,
  output logic [MODIFIER_WIDTH-1:0]                  modifier,

  output logic [BANKS-1:0]                           read_request,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]            read_row,

  output logic [SLOTS-1:0]                           used,
  output logic [SLOTS-1:0]                           pending,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0]            slot_tag,
  output logic [SLOTS-1:0]                           slot_load_next,
  output logic [SLOTS-1:0][BANKS-1:0]                slot_bank_next
);

  logic [SLOTS-1:0]                 loaded;
  logic [SLOTS-1:0]                 waiting;
  logic [SLOTS-1:0]                 loading;
  logic [SLOTS-1:0][REG_WIDTH-1:0]  source;
  logic [SLOTS-1:0][BANKS-1:0]      slot_bank;
  logic [SLOTS-1:0][SLOTS-1:0]      same_register;

  // --------------------------------------------------------------------------
  // Sources of the new operation
  // --------------------------------------------------------------------------
  logic [WARP_WIDTH-1:0]            allocate_warp;
  logic [SLOTS-1:0][REG_WIDTH-1:0]  allocate_source;
  logic [SLOTS-1:0][BANKS-1:0]      allocate_bank;
  logic [SLOTS-1:0][SLOTS-1:0]      allocate_same;

  assign allocate_warp      = allocate_op[OP_WARP_LSB +: WARP_WIDTH];
  assign allocate_source[0] = allocate_op[OP_SRC_A_LSB +: REG_WIDTH];
  assign allocate_source[1] = allocate_op[OP_SRC_B_LSB +: REG_WIDTH];
  assign allocate_source[2] = allocate_op[OP_SRC_C_LSB +: REG_WIDTH];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocate_bank[s] = bank_onehot({allocate_warp, allocate_source[s]});
      for (int r = 0; r < SLOTS; r++) begin
        allocate_same[r][s] = allocate_source[r] == allocate_source[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  // One request a bank, for the lowest unread slot there. Every slot of the
  // same register loads from that read.
  logic [SLOTS-1:0] needs_read;
  logic [SLOTS-1:0] first_read;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      needs_read[s] = used[s] && !loaded[s] && !loading[s] && !waiting[s];
      slot_tag[s]   = {warp, source[s]};
      pending[s]    = used[s] && !loaded[s];
    end

    for (int s = 0; s < SLOTS; s++) begin
      first_read[s] = needs_read[s];
      for (int r = 0; r < s; r++) begin
        if (needs_read[r] && slot_bank[r] == slot_bank[s]) begin
          first_read[s] = 1'b0;
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      read_request[b] = 1'b0;
      read_row[b]     = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (first_read[s] && slot_bank[s][b]) begin
          read_request[b] = 1'b1;
          read_row[b]     = row_of(slot_tag[s]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot loads of the next cycle
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] read_load;
  logic [SLOTS-1:0] capture;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_load[s] = 1'b0;
      for (int r = 0; r < SLOTS; r++) begin
        if (first_read[r] && same_register[r][s]) begin
          read_load[s] = 1'b1;
        end
      end
      read_load[s] = read_load[s] && needs_read[s] && |(read_grant & slot_bank[s]);

      capture[s] = port_grant && slot_tag[s] == port_reg;
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (write_grant_entry[b][e] && slot_tag[s] == entry_tag[b][e]) begin
            capture[s] = 1'b1;
          end
        end
      end
      capture[s] = capture[s] && waiting[s];
    end
  end

  assign slot_load_next = allocate ? allocate_capture : (read_load | capture);
  assign slot_bank_next = allocate ? allocate_bank : slot_bank;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] used_next;
  logic [SLOTS-1:0] loaded_next;

  assign used_next   = allocate ? allocate_used : (release_now ? '0 : used);
  assign loaded_next = allocate ? '0 : (loaded | loading);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      ready   <= 1'b0;
      used    <= '0;
      loaded  <= '0;
      waiting <= '0;
      loading <= '0;
    end else begin
      busy    <= allocate || (busy && !release_now);
      ready   <= (allocate || (busy && !release_now)) && &(~used_next | loaded_next);
      used    <= used_next;
      loaded  <= loaded_next;
      waiting <= allocate ? (allocate_waiting & ~allocate_capture) : (waiting & ~capture);
      loading <= slot_load_next;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      unit          <= allocate_op[OP_UNIT];
      warp          <= allocate_warp;
      dest          <= allocate_op[OP_DEST_LSB +: REG_WIDTH];
      dest_bank     <= bank_onehot({allocate_warp, allocate_op[OP_DEST_LSB +: REG_WIDTH]});
      opcode        <= allocate_op[OP_OPCODE_LSB +: OPCODE_WIDTH];
      modifier      <= allocate_op[OP_MODIFIER_LSB +: MODIFIER_WIDTH];
      source        <= allocate_source;
      slot_bank     <= allocate_bank;
      same_register <= allocate_same;
    end
  end

endmodule
