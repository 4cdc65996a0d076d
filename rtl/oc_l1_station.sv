// ===========================================================================
// oc_l1_station.sv: one load-return pipeline station
// ===========================================================================

module oc_l1_station (
  input  logic         clk,
  input  logic         rst,
  input  logic         gate_test_enable,
  input  logic         in_valid,
  input  logic [543:0] in_data,
  output logic         out_valid,
  output logic [543:0] out_data
);

  logic         load;
  logic         data_clk;
  logic         valid_q;
  logic [543:0] data_q;

  // Data load enable
  // A word offered during reset is ignored, so it must not replace the held
  // word either.
  assign load = in_valid && !rst;

  oc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (gate_test_enable),
    .gated_clk   (data_clk)
  );

  // Valid
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // Data
  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
