// -----------------------------------------------------------------------------
// clock_mux.sv
// Static-select clock mux from AND-OR cell
// -----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select must be static, since the AND-OR cell has no glitch protection.
  INVx1_ASAP7_75t_SL u_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk_1),
    .A2 (select),
    .B1 (clk_0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
