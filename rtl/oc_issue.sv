// ===========================================================================
// oc_issue.sv: issue buffer, collector choice and source compare
// ===========================================================================

module oc_issue
  import oc_pkg::*;
#(
  parameter int COLLECTORS = 4
) (
  input  logic                                         clk,
  input  logic                                         rst,

  input  logic                                         issue_valid,
  output logic                                         issue_ready,
  input  logic [OP_WIDTH-1:0]                          issue_op,

  input  logic [COLLECTORS-1:0]                        coll_en,
  input  logic [COLLECTORS-1:0]                        busy,
  input  logic [COLLECTORS-1:0]                        releasing,

  input  logic                                         port_valid,
  input  logic [TAG_WIDTH-1:0]                         port_reg,
  input  logic                                         port_grant,
  input  logic                                         skid_valid,
  input  logic [TAG_WIDTH-1:0]                         skid_reg,
  input  logic [BANKS-1:0][ENTRIES-1:0][1:0]           entry_state,
  input  logic [BANKS-1:0][ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag,
  input  logic [BANKS-1:0][ENTRIES-1:0]                capture_grant,

  output logic [COLLECTORS-1:0]                        allocate,
  output logic [OP_WIDTH-1:0]                          allocate_op,
  output logic [SLOTS-1:0]                             allocate_used,
  output logic [SLOTS-1:0]                             allocate_waiting,
  output logic [SLOTS-1:0]                             allocate_capture,

  output logic [COLLECTORS-1:0][COLLECTORS-1:0]        older
);

  // --------------------------------------------------------------------------
  // Issue buffer
  // --------------------------------------------------------------------------
  logic                head_valid;
  logic [OP_WIDTH-1:0] head_op;
  logic                tail_valid;
  logic [OP_WIDTH-1:0] tail_op;
  logic                push;
  logic                pop;
  logic                head_valid_next;
  logic                tail_valid_next;

  assign push = issue_valid && issue_ready;

  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (pop) begin
      head_valid_next = tail_valid || push;
      tail_valid_next = tail_valid && push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      tail_valid  <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      tail_valid  <= tail_valid_next;
      issue_ready <= !tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_op <= tail_valid ? tail_op : issue_op;
    end else if (push && !head_valid) begin
      head_op <= issue_op;
    end
    if (push && (pop ? tail_valid : head_valid)) begin
      tail_op <= issue_op;
    end
  end

  // --------------------------------------------------------------------------
  // Head operation
  // --------------------------------------------------------------------------
  logic [WARP_WIDTH-1:0]           warp;
  logic [SLOTS-1:0][REG_WIDTH-1:0] source;
  logic [SLOTS-1:0]                used;

  assign warp      = head_op[OP_WARP_LSB +: WARP_WIDTH];
  assign source[0] = head_op[OP_SRC_A_LSB +: REG_WIDTH];
  assign source[1] = head_op[OP_SRC_B_LSB +: REG_WIDTH];
  assign source[2] = head_op[OP_SRC_C_LSB +: REG_WIDTH];
  assign used[0]   = head_op[OP_A_VALID];
  assign used[1]   = head_op[OP_B_VALID] && !head_op[OP_UNIT];
  assign used[2]   = head_op[OP_C_VALID] && !head_op[OP_UNIT];

  // --------------------------------------------------------------------------
  // Source compare
  // --------------------------------------------------------------------------
  // Writes still on their way to the macros: a due result in the FP port
  // register, the skid buffer and filled entries. The entry that the port
  // register takes is not filled yet, and entries in their bus cycle are
  // already written.
  logic [SLOTS-1:0] match_any;
  logic [SLOTS-1:0] match_several;
  logic [SLOTS-1:0] match_granted;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [TAG_WIDTH-1:0] tag;
      logic                 seen;
      logic                 seen_twice;
      logic                 hit;

      tag        = {warp, source[s]};
      hit        = port_valid && port_reg == tag;
      seen       = hit;
      seen_twice = 1'b0;
      match_granted[s] = hit && port_grant;

      hit        = skid_valid && skid_reg == tag;
      seen_twice = seen_twice || (seen && hit);
      seen       = seen || hit;

      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          hit        = entry_state[b][e] == ENTRY_FILLED && entry_tag[b][e] == tag;
          seen_twice = seen_twice || (seen && hit);
          seen       = seen || hit;
          match_granted[s] = match_granted[s] || (hit && capture_grant[b][e]);
        end
      end

      match_any[s]     = seen && used[s];
      match_several[s] = seen_twice && used[s];
    end
  end

  // --------------------------------------------------------------------------
  // Collector choice
  // --------------------------------------------------------------------------
  logic [COLLECTORS-1:0] free;
  logic [COLLECTORS-1:0] chosen;
  logic                  go;

  assign free = coll_en & (~busy | releasing);

  always_comb begin
    chosen = '0;
    for (int c = COLLECTORS - 1; c >= 0; c--) begin
      if (free[c]) begin
        chosen    = '0;
        chosen[c] = 1'b1;
      end
    end
  end

  assign go  = head_valid && |free && !(|match_several);
  assign pop = go;

  assign allocate         = go ? chosen : '0;
  assign allocate_op      = head_op;
  assign allocate_used    = used;
  assign allocate_waiting = match_any;
  assign allocate_capture = match_granted & used;

  // --------------------------------------------------------------------------
  // Collector age
  // --------------------------------------------------------------------------
  // older[j][c] is set when collector j was allocated before collector c.
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      for (int c = 0; c < COLLECTORS; c++) begin
        if (allocate[c]) begin
          for (int j = 0; j < COLLECTORS; j++) begin
            older[j][c] <= j != c;
            older[c][j] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
