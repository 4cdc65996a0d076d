// ===========================================================================
// oc_reset_sync.sv: reset synchronizer, active-high synchronous output
// ===========================================================================

module oc_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The input is inverted ahead of the first stage, so both stages hold the
  // active-high reset and stage2 drives rst directly with no logic between
  // the stages.
  always_ff @(posedge clk) begin
    stage1 <= !reset_n_async;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
