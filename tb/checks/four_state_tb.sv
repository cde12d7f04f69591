// -----------------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after every reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // Periods in ns from plusargs, set before any process starts
  function automatic real period_arg(string name, real default_period);
    real period;
    if (!$value$plusargs({name, "=%f"}, period))
      period = default_period;
    return period;
  endfunction

  real fab_hi_period = period_arg("fab_hi_period_ns", 1.0);
  real fab_lo_period = period_arg("fab_lo_period_ns", 2.0);
  real core_period   = period_arg("period_ns", 1.0);
  real scan_period   = period_arg("scan_period_ns", 10.0);

  // Cycles of clk_core that a reset is given to act, and that the select
  // synchronizers are given to settle from power-up
  localparam int SETTLE_CYCLES = 24;
  localparam int RESET_CYCLES  = 40;
  localparam int RUN_CYCLES    = 600;

  logic [199:0] phy_rx_data      = '0;
  logic [3:0]   phy_rx_valid     = '0;
  wire          phy_word_clk;
  logic         rst_link_n       = 1'b0;
  logic         clk_fab_hi       = 1'b0;
  logic         clk_fab_lo       = 1'b0;
  wire  [255:0] bundle_out_data;
  wire  [3:0]   bundle_out_lanes;
  wire          bundle_out_marker;
  wire          bundle_out_valid;
  logic         bundle_out_ready = 1'b1;
  logic [63:0]  cfg_req_data     = '0;
  logic         cfg_req_valid    = 1'b0;
  wire          cfg_req_ready;
  wire  [63:0]  cfg_rsp_data;
  wire          cfg_rsp_valid;
  logic         cfg_rsp_ready    = 1'b1;
  logic         clk_core         = 1'b0;
  logic         rst_core_n       = 1'b0;
  wire  [3:0]   link_mask;
  logic         rate_sel         = 1'b1;
  logic         scan_mode        = 1'b0;
  logic         scan_clk         = 1'b0;
  logic         scan_en          = 1'b0;
  logic [15:0]  scan_in          = '0;
  wire  [15:0]  scan_out;

  mangerton_fec dut (
    .phy_rx_data       (phy_rx_data),
    .phy_rx_valid      (phy_rx_valid),
    .phy_word_clk      (phy_word_clk),
    .rst_link_n        (rst_link_n),
    .clk_fab_hi        (clk_fab_hi),
    .clk_fab_lo        (clk_fab_lo),
    .bundle_out_data   (bundle_out_data),
    .bundle_out_lanes  (bundle_out_lanes),
    .bundle_out_marker (bundle_out_marker),
    .bundle_out_valid  (bundle_out_valid),
    .bundle_out_ready  (bundle_out_ready),
    .cfg_req_data      (cfg_req_data),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_rsp_data      (cfg_rsp_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_ready     (cfg_rsp_ready),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .link_mask         (link_mask),
    .rate_sel          (rate_sel),
    .scan_mode         (scan_mode),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Offsets keep the edges of the four clocks apart.
  initial begin
    #0.131;
    forever #(fab_hi_period / 2) clk_fab_hi = ~clk_fab_hi;
  end

  initial begin
    #0.377;
    forever #(fab_lo_period / 2) clk_fab_lo = ~clk_fab_lo;
  end

  initial begin
    #0.250;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #1.613;
    forever #(scan_period / 2) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  bit watch_core  = 1'b0;
  bit watch_clock = 1'b0;
  bit watch_scan  = 1'b0;
  int failures    = 0;
  int samples     = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("UNKNOWN %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void stall(string text);
    failures++;
    $display("STALL %0.3f ns: %s", $realtime, text);
  endfunction

  always @(negedge clk_core) begin
    if (watch_core) begin
      samples++;
      if ($isunknown(bundle_out_valid))  fail($sformatf("bundle_out_valid %b", bundle_out_valid));
      if ($isunknown(bundle_out_lanes))  fail($sformatf("bundle_out_lanes %b", bundle_out_lanes));
      if ($isunknown(bundle_out_marker)) fail($sformatf("bundle_out_marker %b", bundle_out_marker));
      if ($isunknown(cfg_req_ready))     fail($sformatf("cfg_req_ready %b", cfg_req_ready));
      if ($isunknown(cfg_rsp_valid))     fail($sformatf("cfg_rsp_valid %b", cfg_rsp_valid));
      if ($isunknown(link_mask))         fail($sformatf("link_mask %b", link_mask));
    end
  end

  always @(phy_word_clk) begin
    if (watch_clock && $isunknown(phy_word_clk)) fail($sformatf("phy_word_clk %b", phy_word_clk));
  end

  always @(negedge clk_core) begin
    if (watch_clock && $isunknown(phy_word_clk)) fail($sformatf("phy_word_clk %b", phy_word_clk));
  end

  always @(negedge scan_clk) begin
    if (watch_scan) begin
      samples++;
      if ($isunknown(scan_out)) fail($sformatf("scan_out %b", scan_out));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  always @(posedge clk_fab_hi) begin
    phy_rx_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  always @(negedge scan_clk) begin
    scan_in <= $urandom;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  // A handshake that never completes counts as a failure.
  task automatic request(logic [1:0] opcode, logic [15:0] address, logic [31:0] data);
    int waited;
    cfg_req_data  = {opcode, 6'b0, 8'h5A, address, data};
    cfg_req_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (cfg_req_ready !== 1'b1 && waited < 64);
    #0.1;
    cfg_req_valid = 1'b0;
    if (waited >= 64) stall("cfg_req_ready never rose");
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (cfg_rsp_valid !== 1'b1 && waited < 64);
    #0.1;
    if (waited >= 64) stall("cfg_rsp_valid never rose");
  endtask

  task automatic traffic();
    request(2'd0, 16'h0000, 32'h0);
    request(2'd1, 16'h0004, 32'h0000_0AF5);
    request(2'd0, 16'h0008, 32'h0);
    core_cycles(8);
    request(2'd1, 16'h0004, 32'h0000_0AF0);
    request(2'd0, 16'h0100, 32'h0);
    core_cycles(RUN_CYCLES);
  endtask

  int shift_cycles;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 40;

    // Power-up with both resets asserted
    phy_rx_valid = 4'hF;
    core_cycles(SETTLE_CYCLES);
    watch_core  = 1'b1;
    watch_clock = 1'b1;
    $display("PHASE power-up reset at %0.3f ns", $realtime);
    core_cycles(RESET_CYCLES);

    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    $display("PHASE released at %0.3f ns", $realtime);
    traffic();

    // Core reset alone, in traffic
    $display("PHASE core reset at %0.3f ns", $realtime);
    rst_core_n = 1'b0;
    core_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    traffic();

    // Link reset alone, in traffic
    $display("PHASE link reset at %0.3f ns", $realtime);
    rst_link_n = 1'b0;
    core_cycles(RESET_CYCLES);
    rst_link_n = 1'b1;
    traffic();

    // Low rate
    $display("PHASE low rate at %0.3f ns", $realtime);
    rate_sel = 1'b0;
    traffic();

    // Scan shift. The clocks reach every flop through the scan muxes, and
    // scan_out is known once the chains have taken known scan_in bits.
    $display("PHASE scan shift at %0.3f ns", $realtime);
    watch_core = 1'b0;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    repeat (shift_cycles) @(posedge scan_clk);
    watch_scan = 1'b1;
    repeat (16) @(posedge scan_clk);

    $display("SAMPLES %0d", samples);
    if (failures == 0 && samples > 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
