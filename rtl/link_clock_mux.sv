// -----------------------------------------------------------------------------
// link_clock_mux.sv
// Glitch-free fabric rate mux and scan mux
// -----------------------------------------------------------------------------

module link_clock_mux (
  input  logic clk_fab_hi,
  input  logic clk_fab_lo,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rate_sel,
  output logic link_clk
);

  logic request_hi;
  logic request_lo;
  logic enable_hi;
  logic enable_lo;
  logic gated_hi;
  logic gated_lo;
  logic fabric_clk;

  // ---------------------------------------------------------------------------
  // Select synchronizers
  // ---------------------------------------------------------------------------
  // Each side opens only once the other side's enable is seen low. There is no
  // reset, because a link reset must never cut a pulse. Both settle from
  // rate_sel at power-up while the fabric clocks run.
  assign request_hi = rate_sel & ~enable_lo;
  assign request_lo = ~rate_sel & ~enable_hi;

  sync_cell u_select_hi (
    .clk (clk_fab_hi),
    .d   (request_hi),
    .q   (enable_hi)
  );

  sync_cell u_select_lo (
    .clk (clk_fab_lo),
    .d   (request_lo),
    .q   (enable_lo)
  );

  // ---------------------------------------------------------------------------
  // Gates and merge
  // ---------------------------------------------------------------------------
  clock_gate u_gate_hi (
    .clk         (clk_fab_hi),
    .enable      (enable_hi),
    .test_enable (scan_en),
    .gated_clk   (gated_hi)
  );

  clock_gate u_gate_lo (
    .clk         (clk_fab_lo),
    .enable      (enable_lo),
    .test_enable (scan_en),
    .gated_clk   (gated_lo)
  );

  clock_or u_merge (
    .clk_a   (gated_hi),
    .clk_b   (gated_lo),
    .clk_out (fabric_clk)
  );

  // ---------------------------------------------------------------------------
  // Scan mux
  // ---------------------------------------------------------------------------
  clock_mux u_scan_mux (
    .clk_0   (fabric_clk),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (link_clk)
  );

endmodule
