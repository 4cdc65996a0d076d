// ===========================================================================
// oc_slice.sv: 64-bit datapath slice of slots, queue and outputs
// ===========================================================================

module oc_slice
  import oc_pkg::*;
#(
  parameter int COLLECTORS = 4
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // Register banks
  input  logic [BANKS-1:0][SLICE_WIDTH-1:0]             read_data,
  output logic [BANKS-1:0][SLICE_WIDTH-1:0]             write_data,

  // Writeback ports
  input  logic [SLICE_WIDTH-1:0]                        fpw_data,
  input  logic [SLICE_WIDTH-1:0]                        sfw_data,
  input  logic                                          port_load,
  input  logic                                          skid_load,

  // Queue entries
  input  logic [BANKS-1:0][ENTRIES-1:0]                 entry_load,
  input  logic [BANKS-1:0][ENTRIES-1:0]                 entry_from_skid,
  input  logic [BANKS-1:0]                              write_from_port,
  input  logic [BANKS-1:0]                              write_entry,
  input  logic [BANKS-1:0]                              bus_write_next,
  input  logic [BANKS-1:0]                              bus_entry_next,

  // Collector slots
  input  logic [COLLECTORS-1:0][SLOTS-1:0]              slot_load_next,
  input  logic [COLLECTORS-1:0][SLOTS-1:0][BANKS-1:0]   slot_bank_next,

  // Dispatch
  input  logic                                          fp_load,
  input  logic [SLOTS-1:0][COLLECTORS-1:0]              fp_select,
  input  logic                                          sfu_load,
  input  logic [COLLECTORS-1:0]                         sfu_select,
  output logic [SLOTS-1:0][SLICE_WIDTH-1:0]             fpd_data,
  output logic [SLICE_WIDTH-1:0]                        sfd_data
);

  // --------------------------------------------------------------------------
  // FP port and skid data
  // --------------------------------------------------------------------------
  logic                   port_clk;
  logic                   skid_clk;
  logic [SLICE_WIDTH-1:0] port_data;
  logic [SLICE_WIDTH-1:0] skid_data;

  oc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  oc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= fpw_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= sfw_data;
  end

  // --------------------------------------------------------------------------
  // Queue entry data and macro write data
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][ENTRIES-1:0][SLICE_WIDTH-1:0] entry_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                   entry_clk;
      logic [SLICE_WIDTH-1:0] data_q;

      oc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[b][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= entry_from_skid[b][e] ? skid_data : port_data;
      end

      assign entry_data[b][e] = data_q;
    end

    assign write_data[b] = write_from_port[b] ? port_data : entry_data[b][write_entry[b]];
  end

  // --------------------------------------------------------------------------
  // Bank buses
  // --------------------------------------------------------------------------
  // Selects are this slice's own registers, so the read path starts at the
  // macro output with nothing but the two mux levels ahead of the slot.
  logic [BANKS-1:0]                  bus_write;
  logic [BANKS-1:0]                  bus_entry;
  logic [BANKS-1:0][SLICE_WIDTH-1:0] bank_bus;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_write <= '0;
      bus_entry <= '0;
    end else begin
      bus_write <= bus_write_next;
      bus_entry <= bus_entry_next;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_bus[b] = bus_write[b] ? entry_data[b][bus_entry[b]] : read_data[b];
    end
  end

  // --------------------------------------------------------------------------
  // Collector slots
  // --------------------------------------------------------------------------
  logic [COLLECTORS-1:0][SLOTS-1:0][SLICE_WIDTH-1:0] slot_data;

  for (genvar c = 0; c < COLLECTORS; c++) begin : g_collector
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic                   slot_load;
      logic [BANKS-1:0]       slot_bank;
      logic                   slot_clk;
      logic [SLICE_WIDTH-1:0] slot_in;
      logic [SLICE_WIDTH-1:0] data_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          slot_load <= 1'b0;
          slot_bank <= '0;
        end else begin
          slot_load <= slot_load_next[c][s];
          slot_bank <= slot_bank_next[c][s];
        end
      end

      oc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_comb begin
        slot_in = '0;
        for (int b = 0; b < BANKS; b++) begin
          slot_in |= slot_bank[b] ? bank_bus[b] : '0;
        end
      end

      always_ff @(posedge slot_clk) begin
        data_q <= slot_in;
      end

      assign slot_data[c][s] = data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch crossbar and output registers
  // --------------------------------------------------------------------------
  logic                                 fpd_clk;
  logic                                 sfd_clk;
  logic [SLOTS-1:0][SLICE_WIDTH-1:0]    fpd_next;
  logic [SLICE_WIDTH-1:0]               sfd_next;

  always_comb begin
    fpd_next = '0;
    sfd_next = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        fpd_next[s] |= fp_select[s][c] ? slot_data[c][s] : '0;
      end
      sfd_next |= sfu_select[c] ? slot_data[c][0] : '0;
    end
  end

  oc_clock_gate u_fpd_gate (
    .clk         (clk),
    .enable      (fp_load),
    .test_enable (scan_en),
    .gated_clk   (fpd_clk)
  );

  oc_clock_gate u_sfd_gate (
    .clk         (clk),
    .enable      (sfu_load),
    .test_enable (scan_en),
    .gated_clk   (sfd_clk)
  );

  always_ff @(posedge fpd_clk) begin
    fpd_data <= fpd_next;
  end

  always_ff @(posedge sfd_clk) begin
    sfd_data <= sfd_next;
  end

endmodule
