// -----------------------------------------------------------------------------
// rate_switch_tb.sv
// Link clock phases over twenty rate switches
// -----------------------------------------------------------------------------

`timescale 1ps/1fs

// The tree root is the output pin of the link scan mux cell.
`ifndef LINK_ROOT
  `define LINK_ROOT dut.\u_link_clock.u_scan_mux.u_cell .Y
`endif

module rate_switch_tb;

  // Periods in ps from plusargs in ns, set before any process starts
  function automatic realtime period_arg(string name, real default_period);
    real period;
    if (!$value$plusargs({name, "=%f"}, period))
      period = default_period;
    return 1000.0 * period;
  endfunction

  realtime hi_period   = period_arg("fab_hi_period_ns", 1.0);
  realtime lo_period   = period_arg("fab_lo_period_ns", 2.0);
  realtime core_period = period_arg("period_ns", 1.0);
  realtime scan_period = period_arg("scan_period_ns", 10.0);

  // Times in periods of clk_fab_hi
  localparam int SETTLE_CYCLES = 60;
  localparam int DWELL_CYCLES  = 40;
  localparam int STALL_CYCLES  = 20;
  localparam int LIMIT_CYCLES  = 2000;
  localparam int SWITCHES      = 20;

  logic         clk_fab_hi = 1'b0;
  logic         clk_fab_lo = 1'b0;
  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rate_sel   = 1'b1;
  wire          phy_word_clk;
  wire  [15:0]  scan_out;
  wire  [255:0] bundle_out_data;
  wire  [3:0]   bundle_out_lanes;
  wire          bundle_out_marker;
  wire          bundle_out_valid;
  wire          cfg_req_ready;
  wire  [63:0]  cfg_rsp_data;
  wire          cfg_rsp_valid;
  wire  [3:0]   link_mask;

  mangerton_fec dut (
    .phy_rx_data       ('0),
    .phy_rx_valid      ('0),
    .phy_word_clk      (phy_word_clk),
    .rst_link_n        (1'b0),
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
    .rst_core_n        (1'b0),
    .link_mask         (link_mask),
    .rate_sel          (rate_sel),
    .scan_mode         (1'b0),
    .scan_clk          (scan_clk),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  wire link_root = `LINK_ROOT;

  // ---------------------------------------------------------------------------
  // Source clocks
  // ---------------------------------------------------------------------------

  // A slip lengthens one low phase of the slow clock by a random amount, so
  // that every switch meets the two clocks at a new phase. Slips never
  // shorten a source phase.
  realtime lo_slip = 0.0;

  initial forever begin
    #(hi_period / 2) clk_fab_hi = ~clk_fab_hi;
  end

  initial begin
    #(137.0);
    forever begin
      clk_fab_lo = 1'b1;
      #(lo_period / 2);
      clk_fab_lo = 1'b0;
      #(lo_period / 2 + lo_slip);
      lo_slip = 0.0;
    end
  end

  initial begin
    #(250.0);
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #(1613.0);
    forever #(scan_period / 2) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Phase monitors
  // ---------------------------------------------------------------------------

  bit watching = 1'b0;
  int unknown  = 0;

  realtime root_edge       = -1.0;
  realtime root_high_min   = 1.0e12;
  realtime root_low_min    = 1.0e12;
  int      root_edges      = 0;
  realtime port_edge       = -1.0;
  realtime port_high_min   = 1.0e12;
  realtime port_low_min    = 1.0e12;
  int      port_edges      = 0;

  always @(link_root) begin
    if (watching) begin
      if (link_root !== 1'b0 && link_root !== 1'b1) unknown++;
      else if (root_edge >= 0.0) begin
        if (link_root === 1'b0 && $realtime - root_edge < root_high_min) root_high_min = $realtime - root_edge;
        if (link_root === 1'b1 && $realtime - root_edge < root_low_min) root_low_min = $realtime - root_edge;
      end
      root_edges++;
    end
    root_edge = $realtime;
  end

  always @(phy_word_clk) begin
    if (watching) begin
      if (phy_word_clk !== 1'b0 && phy_word_clk !== 1'b1) unknown++;
      else if (port_edge >= 0.0) begin
        if (phy_word_clk === 1'b0 && $realtime - port_edge < port_high_min) port_high_min = $realtime - port_edge;
        if (phy_word_clk === 1'b1 && $realtime - port_edge < port_low_min) port_low_min = $realtime - port_edge;
      end
      port_edges++;
    end
    port_edge = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Switches
  // ---------------------------------------------------------------------------

  // After each switch the period at phy_word_clk must settle to the new rate.
  // A stall or a wrong period counts as a failed switch.
  int failed_switches = 0;
  int done_switches   = 0;

  task automatic settle_at(realtime period, int switch_number);
    realtime previous;
    realtime started;
    bit      settled;
    started = $realtime;
    settled = 1'b0;
    previous = -1.0;
    while (!settled && $realtime - started < STALL_CYCLES * hi_period) begin
      fork
        @(posedge phy_word_clk);
        #(STALL_CYCLES * hi_period);
      join_any
      disable fork;
      if (previous >= 0.0 && $realtime - previous > period - hi_period / 1000.0 &&
          $realtime - previous < period + hi_period / 1000.0) settled = 1'b1;
      previous = $realtime;
    end
    if (!settled) begin
      failed_switches++;
      $display("SWITCH %0d did not settle at %0.0f ps by %0.0f ps", switch_number, period, $realtime);
    end
  endtask

  int unsigned seed;
  realtime     hi_rise           = 0.0;
  realtime     root_rise         = 0.0;
  realtime     root_after_source = 0.0;
  realtime     source_to_root    = 0.0;
  realtime     root_to_port      = 0.0;

  // In a run without delays the source edge is taken before the root edge
  // of the same time step, so both delays read zero.
  always @(posedge clk_fab_hi) hi_rise = $realtime;

  always @(posedge link_root) begin
    root_after_source = $realtime - hi_rise;
    root_rise = $realtime;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #(SETTLE_CYCLES * hi_period);
    watching = 1'b1;
    settle_at(hi_period, 0);

    // Delays through the structure at high rate, to show that the cells
    // carry their delays
    fork
      @(posedge phy_word_clk);
      #(STALL_CYCLES * hi_period);
    join_any
    disable fork;
    root_to_port = $realtime - root_rise;
    source_to_root = root_after_source;

    for (int number = 1; number <= SWITCHES; number++) begin
      lo_slip = real'($urandom_range(999)) * lo_period / 2000.0;
      #(real'($urandom_range(DWELL_CYCLES * hi_period / 2)) + DWELL_CYCLES * hi_period / 2);
      rate_sel = ~rate_sel;
      settle_at(rate_sel ? hi_period : lo_period, number);
      done_switches++;
    end
    #(DWELL_CYCLES * hi_period / 4);
    finish(0);
  end

  initial begin
    #(LIMIT_CYCLES * hi_period);
    finish(1);
  end

  function automatic void finish(bit timed_out);
    $display("FIGURE link_root_high_min_ps %0.1f", root_high_min);
    $display("FIGURE link_root_low_min_ps %0.1f", root_low_min);
    $display("FIGURE phy_word_clk_high_min_ps %0.1f", port_high_min);
    $display("FIGURE phy_word_clk_low_min_ps %0.1f", port_low_min);
    $display("COUNT switches %0d", done_switches);
    $display("COUNT failed_switches %0d", failed_switches);
    $display("COUNT root_edges %0d", root_edges);
    $display("COUNT port_edges %0d", port_edges);
    $display("COUNT unknown %0d", unknown);
    $display("COUNT timed_out %0d", timed_out);
    $display("DELAY clk_fab_hi_to_root_ps %0.1f", source_to_root);
    $display("DELAY root_to_phy_word_clk_ps %0.1f", root_to_port);
    $finish;
  endfunction

endmodule
