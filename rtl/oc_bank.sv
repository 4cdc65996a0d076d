// ===========================================================================
// oc_bank.sv: one register file bank of eight macros
// ===========================================================================

module oc_bank #(
  // Only names the bank in the layout, so no logic reads it.
  // verilator lint_off UNUSEDPARAM
  parameter int BANK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  // Lanes 0 and 1
  oc_sram u_sram0 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (rdata[63:0])
  );

  // Lanes 2 and 3
  oc_sram u_sram1 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:64]),
    .rdata (rdata[127:64])
  );

  // Lanes 4 and 5
  oc_sram u_sram2 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[191:128]),
    .rdata (rdata[191:128])
  );

  // Lanes 6 and 7
  oc_sram u_sram3 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[255:192]),
    .rdata (rdata[255:192])
  );

  // Lanes 8 and 9
  oc_sram u_sram4 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[319:256]),
    .rdata (rdata[319:256])
  );

  // Lanes 10 and 11
  oc_sram u_sram5 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[383:320]),
    .rdata (rdata[383:320])
  );

  // Lanes 12 and 13
  oc_sram u_sram6 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[447:384]),
    .rdata (rdata[447:384])
  );

  // Lanes 14 and 15
  oc_sram u_sram7 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[511:448]),
    .rdata (rdata[511:448])
  );

endmodule
