// ===========================================================================
// oc_dispatch.sv: oldest ready collector for each unit
// ===========================================================================

module oc_dispatch
  import oc_pkg::*;
#(
  parameter int COLLECTORS = 4
) (
  input  logic                                              clk,
  input  logic                                              rst,

  input  logic [COLLECTORS-1:0]                             ready,
  input  logic [COLLECTORS-1:0]                             unit,
  input  logic [COLLECTORS-1:0][WARP_WIDTH-1:0]             warp,
  input  logic [COLLECTORS-1:0][REG_WIDTH-1:0]              dest,
  input  logic [COLLECTORS-1:0][BANKS-1:0]                  dest_bank,
  input  logic [COLLECTORS-1:0][OPCODE_WIDTH-1:0]           opcode,
  input  logic [COLLECTORS-1:0][MODIFIER_WIDTH-1:0]         modifier,
  input  logic [COLLECTORS-1:0][SLOTS-1:0]                  used,
  input  logic [COLLECTORS-1:0][SLOTS-1:0]                  pending,
  input  logic [COLLECTORS-1:0][SLOTS-1:0][TAG_WIDTH-1:0]   slot_tag,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0]             older,

  input  logic [BANKS-1:0]                                  fp_held,
  input  logic                                              skid_valid,
  input  logic [TAG_WIDTH-1:0]                              skid_reg,
  input  logic                                              sfd_ready,

  output logic [COLLECTORS-1:0]                             releasing,
  output logic [COLLECTORS-1:0]                             reusable,
  output logic [BANKS-1:0]                                  fp_reserve,
  output logic [TAG_WIDTH-1:0]                              fp_tag,

  output logic                                              fp_load,
  output logic [SLOTS-1:0][COLLECTORS-1:0]                  fp_select,
  output logic                                              sfu_load,
  output logic [COLLECTORS-1:0]                             sfu_select,

  output logic                                              fpd_valid,
  output logic [31:0]                                       fpd_ctl,
  output logic                                              sfd_valid,
  output logic [15:0]                                       sfd_ctl
);

  // --------------------------------------------------------------------------
  // Write after read
  // --------------------------------------------------------------------------
  // A write must not reach its bank ahead of an older read of the register.
  logic [COLLECTORS-1:0][TAG_WIDTH-1:0] dest_tag;
  logic [COLLECTORS-1:0]                read_hazard;

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      dest_tag[c]    = {warp[c], dest[c]};
      read_hazard[c] = 1'b0;
      for (int j = 0; j < COLLECTORS; j++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (j != c && older[j][c] && pending[j][s] && slot_tag[j][s] == dest_tag[c]) begin
            read_hazard[c] = 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eligible collectors
  // --------------------------------------------------------------------------
  logic [COLLECTORS-1:0] fp_eligible;
  logic [COLLECTORS-1:0] sfu_eligible;
  logic                  sfu_open;

  assign sfu_open = !sfd_valid || sfd_ready;

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      fp_eligible[c]  = ready[c] && !unit[c] && !read_hazard[c] &&
                        !(|(fp_held & dest_bank[c])) &&
                        !(skid_valid && skid_reg == dest_tag[c]);
      sfu_eligible[c] = ready[c] && unit[c] && !read_hazard[c];
    end
  end

  // --------------------------------------------------------------------------
  // Oldest first
  // --------------------------------------------------------------------------
  logic [COLLECTORS-1:0] fp_chosen;
  logic [COLLECTORS-1:0] sfu_chosen;

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      fp_chosen[c]  = fp_eligible[c];
      sfu_chosen[c] = sfu_eligible[c];
      for (int j = 0; j < COLLECTORS; j++) begin
        if (j != c && older[j][c]) begin
          if (fp_eligible[j]) begin
            fp_chosen[c] = 1'b0;
          end
          if (sfu_eligible[j]) begin
            sfu_chosen[c] = 1'b0;
          end
        end
      end
    end
  end

  // The SFU choice does not wait for sfd_ready, only its load enable does.
  // Neither loads in the reset's clearing cycle, because the data outputs
  // keep the last dispatch through a reset.
  assign fp_load    = |fp_chosen && !rst;
  assign sfu_load   = |sfu_chosen && sfu_open && !rst;
  assign releasing  = fp_chosen | (sfu_open ? sfu_chosen : '0);

  // A collector freed through sfd_ready is offered to the allocator only in
  // the next cycle, so that the input does not reach the allocation choice.
  assign reusable   = fp_chosen | (sfd_valid ? '0 : sfu_chosen);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < COLLECTORS; c++) begin
        fp_select[s][c] = fp_chosen[c] && used[c][s];
      end
    end
    for (int c = 0; c < COLLECTORS; c++) begin
      sfu_select[c] = sfu_chosen[c] && used[c][0];
    end
  end

  // --------------------------------------------------------------------------
  // Book entry and control words
  // --------------------------------------------------------------------------
  logic [31:0] fp_ctl_next;
  logic [15:0] sfu_ctl_next;

  always_comb begin
    fp_tag       = '0;
    fp_ctl_next  = '0;
    sfu_ctl_next = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      if (fp_chosen[c]) begin
        fp_tag      |= dest_tag[c];
        fp_ctl_next |= {opcode[c], modifier[c], dest[c], warp[c]};
      end
      if (sfu_chosen[c]) begin
        sfu_ctl_next |= {opcode[c][5:0], dest[c], warp[c]};
      end
    end
    fp_reserve = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      if (fp_chosen[c] && !rst) begin
        fp_reserve |= dest_bank[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fpd_valid <= 1'b0;
      sfd_valid <= 1'b0;
    end else begin
      fpd_valid <= fp_load;
      sfd_valid <= sfu_load || (sfd_valid && !sfd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (fp_load) begin
      fpd_ctl <= fp_ctl_next;
    end
    if (sfu_load) begin
      sfd_ctl <= sfu_ctl_next;
    end
  end

endmodule
