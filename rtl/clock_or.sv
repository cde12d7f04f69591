// -----------------------------------------------------------------------------
// clock_or.sv
// OR of two gated clocks
// -----------------------------------------------------------------------------

module clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk_out
);

  OR2x4_ASAP7_75t_SL u_cell (
    .A (clk_a),
    .B (clk_b),
    .Y (clk_out)
  );

endmodule
