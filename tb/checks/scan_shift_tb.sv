// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern shifted through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Periods in ns from plusargs, set before any process starts
  function automatic real period_arg(string name, real default_period);
    real period;
    if (!$value$plusargs({name, "=%f"}, period))
      period = default_period;
    return period;
  endfunction

  real scan_period   = period_arg("scan_period_ns", 10.0);
  real fab_hi_period = period_arg("fab_hi_period_ns", 1.0);
  real fab_lo_period = period_arg("fab_lo_period_ns", 2.0);
  real core_period   = period_arg("period_ns", 1.0);

  logic         clk_fab_hi = 1'b0;
  logic         clk_fab_lo = 1'b0;
  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;
  wire          phy_word_clk;
  wire  [255:0] bundle_out_data;
  wire  [3:0]   bundle_out_lanes;
  wire          bundle_out_marker;
  wire          bundle_out_valid;
  wire          cfg_req_ready;
  wire  [63:0]  cfg_rsp_data;
  wire          cfg_rsp_valid;
  wire  [3:0]   link_mask;

  // Functional inputs are held idle, and the resets are released, since the
  // reset synchronizers stay off the chains.
  mangerton_fec dut (
    .phy_rx_data       ('0),
    .phy_rx_valid      ('0),
    .phy_word_clk      (phy_word_clk),
    .rst_link_n        (1'b1),
    .clk_fab_hi        (clk_fab_hi),
    .clk_fab_lo        (clk_fab_lo),
    .bundle_out_data   (bundle_out_data),
    .bundle_out_lanes  (bundle_out_lanes),
    .bundle_out_marker (bundle_out_marker),
    .bundle_out_valid  (bundle_out_valid),
    .bundle_out_ready  (1'b1),
    .cfg_req_data      ('0),
    .cfg_req_valid     (1'b0),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_rsp_data      (cfg_rsp_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_ready     (1'b1),
    .clk_core          (clk_core),
    .rst_core_n        (1'b1),
    .link_mask         (link_mask),
    .rate_sel          (1'b1),
    .scan_mode         (1'b1),
    .scan_clk          (scan_clk),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial forever #(fab_hi_period / 2) clk_fab_hi = ~clk_fab_hi;
  initial forever #(fab_lo_period / 2) clk_fab_lo = ~clk_fab_lo;
  initial forever #(core_period / 2) clk_core = ~clk_core;

  initial begin
    #(scan_period / 4);
    forever #(scan_period / 2) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // One line per cycle: scan_out as seen before the cycle's rising edge, then
  // the scan_in bits that this edge takes. Bit 15 comes first.
  int cycles;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_shift_tb: +cycles= is required");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #(scan_period / 8);
      scan_in = $urandom;
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
