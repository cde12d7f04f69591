// -----------------------------------------------------------------------------
// link_clock_mux_tb.sv
// Rate switches, scan entry and link resets
// -----------------------------------------------------------------------------

`timescale 1ps / 1fs

module link_clock_mux_tb;

  localparam realtime MIN_PHASE   = 450.0;
  localparam realtime TOLERANCE   = 1.0;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime TIME_LIMIT  = 20.0e6;
  localparam int      SWITCHES    = 20;

  typedef enum int {SOURCE_NONE, SOURCE_HI, SOURCE_LO, SOURCE_SCAN} source_t;

  logic clk_fab_hi = 1'b0;
  logic clk_fab_lo = 1'b0;
  logic scan_clk   = 1'b0;
  logic scan_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic rate_sel   = 1'b1;
  logic rst_link_n = 1'b0;
  logic link_clk;
  logic link_reset;

  int      errors = 0;
  int      seed   = 1;
  realtime hi_period;
  realtime lo_period;
  realtime hi_rise   = -1.0;
  realtime lo_rise   = -1.0;
  realtime scan_rise = -1.0;
  realtime hi_slip   = 0.0;
  realtime lo_slip   = 0.0;
  bit      scan_running = 1'b0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  link_clock_mux dut (
    .clk_fab_hi (clk_fab_hi),
    .clk_fab_lo (clk_fab_lo),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .rate_sel   (rate_sel),
    .link_clk   (link_clk)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .reset_n   (rst_link_n),
    .scan_mode (scan_mode),
    .reset     (link_reset)
  );

  // ---------------------------------------------------------------------------
  // Random timing
  // ---------------------------------------------------------------------------
  function automatic realtime random_time(realtime low, realtime high);
    return low + (high - low) * real'($urandom_range(1000000)) / 1.0e6;
  endfunction

  function automatic realtime absolute(realtime value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic realtime active_period();
    return rate_sel ? hi_period : lo_period;
  endfunction

  function automatic realtime active_rise();
    return rate_sel ? hi_rise : lo_rise;
  endfunction

  function automatic source_t active_source();
    return rate_sel ? SOURCE_HI : SOURCE_LO;
  endfunction

  // A coincidence of both fabric edges is credited to the clock in use.
  function automatic source_t classify(realtime now);
    bit from_hi;
    bit from_lo;
    from_hi = (now == hi_rise);
    from_lo = (now == lo_rise);
    if (now == scan_rise) return SOURCE_SCAN;
    if (from_hi && from_lo) return active_source();
    if (from_hi) return SOURCE_HI;
    if (from_lo) return SOURCE_LO;
    return SOURCE_NONE;
  endfunction

  task automatic fail(string text);
    errors++;
    $error("%0.1f ps: %s", $realtime, text);
  endtask

  // ---------------------------------------------------------------------------
  // Source clocks
  // ---------------------------------------------------------------------------
  // A slip stretches one low phase, so that the clock not in use meets the
  // other at a new phase at every switch.
  task automatic run_hi(realtime start);
    #(start);
    forever begin
      hi_rise = $realtime;
      clk_fab_hi = 1'b1;
      #(hi_period / 2.0);
      clk_fab_hi = 1'b0;
      #(hi_period / 2.0 + hi_slip);
      hi_slip = 0.0;
    end
  endtask

  task automatic run_lo(realtime start);
    #(start);
    forever begin
      lo_rise = $realtime;
      clk_fab_lo = 1'b1;
      #(lo_period / 2.0);
      clk_fab_lo = 1'b0;
      #(lo_period / 2.0 + lo_slip);
      lo_slip = 0.0;
    end
  endtask

  initial begin
    forever begin
      wait (scan_running);
      scan_rise = $realtime;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Phase monitor
  // ---------------------------------------------------------------------------
  bit      watching = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;

  always @(link_clk) begin
    if (watching) begin
      if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
      if ($realtime - last_edge < MIN_PHASE) fail($sformatf("link_clk phase of %0.1f ps", $realtime - last_edge));
      if (link_clk !== 1'b0 && link_clk !== 1'b1) fail("link_clk unknown");
      if (link_clk === 1'b1 && classify($realtime) == SOURCE_NONE) fail("link_clk rose on no source edge");
    end
    last_edge = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Steady clock
  // ---------------------------------------------------------------------------
  // Follows count rising edges of link_clk and fails unless each comes from the
  // expected source, one period after the last.
  task automatic expect_steady(source_t source, realtime period, int count);
    realtime previous;
    previous = -1.0;
    repeat (count) begin
      @(posedge link_clk);
      if (classify($realtime) != source) fail("link_clk edge from the wrong source");
      if (previous >= 0.0 && absolute($realtime - previous - period) > TOLERANCE)
        fail($sformatf("link_clk period %0.1f ps, expected %0.1f ps", $realtime - previous, period));
      previous = $realtime;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rate switch
  // ---------------------------------------------------------------------------
  realtime worst_resume = 0.0;

  // The old gate closes within two of its cycles, and the new one opens two to
  // three of its own cycles after the last old pulse.
  task automatic switch_rate(bit with_reset);
    source_t old_source;
    source_t new_source;
    realtime old_period;
    realtime new_period;
    realtime changed_at;
    realtime last_old;
    realtime first_new;
    source_t source;

    old_source = active_source();
    old_period = active_period();
    last_old = active_rise();
    rate_sel = ~rate_sel;
    changed_at = $realtime;
    new_source = active_source();
    new_period = active_period();

    if (with_reset) begin
      fork
        begin
          #(random_time(0.0, 3.0 * old_period));
          rst_link_n = 1'b0;
          #(random_time(1000.0, 8000.0));
          rst_link_n = 1'b1;
        end
      join_none
    end

    forever begin
      @(posedge link_clk);
      source = classify($realtime);
      if (source == new_source) break;
      if (source == old_source) last_old = $realtime;
      else fail("link_clk edge from no fabric clock during a switch");
    end
    first_new = $realtime;

    if (last_old > changed_at + 2.0 * old_period + TOLERANCE)
      fail($sformatf("old clock ran %0.1f ps after the switch", last_old - changed_at));
    if (first_new - last_old > 3.0 * new_period + TOLERANCE)
      fail($sformatf("new clock resumed %0.1f ps after the last old pulse", first_new - last_old));
    if ((first_new - changed_at) / new_period > worst_resume) worst_resume = (first_new - changed_at) / new_period;

    expect_steady(new_source, new_period, 5);
    wait (rst_link_n);
  endtask

  // ---------------------------------------------------------------------------
  // Link reset
  // ---------------------------------------------------------------------------
  // Asserted at a random phase or just ahead of a rising edge. The link clock
  // must run on, and the reset must assert at once and release on the second
  // rising edge.
  task automatic wait_phase(bit near_edge);
    realtime wait_time;
    wait_time = random_time(0.0, active_period());
    if (near_edge) wait_time = active_rise() + active_period() - $realtime - random_time(1.0, 30.0);
    if (wait_time < 0.0) wait_time += active_period();
    #(wait_time);
  endtask

  task automatic pulse_link_reset(bit near_edge, int cycles);
    realtime period;
    period = active_period();

    wait_phase(near_edge);
    rst_link_n = 1'b0;
    #1;
    if (link_reset !== 1'b1) fail("link reset did not assert at once");

    expect_steady(active_source(), period, cycles);

    wait_phase(near_edge);
    rst_link_n = 1'b1;
    @(posedge link_clk);
    #1;
    if (link_reset !== 1'b1) fail("link reset released on the first edge");
    @(posedge link_clk);
    #1;
    if (link_reset !== 1'b0) fail("link reset not released on the second edge");
  endtask

  // ---------------------------------------------------------------------------
  // Scan entry and exit
  // ---------------------------------------------------------------------------
  // scan_mode is static in use. It is changed here just after a falling edge
  // of the fabric clock in use, while scan_clk is stopped low, so both mux
  // inputs are low.
  task automatic run_scan();
    if (rate_sel) @(negedge clk_fab_hi);
    else @(negedge clk_fab_lo);
    #1;
    scan_mode = 1'b1;
    #2000;
    scan_running = 1'b1;
    expect_steady(SOURCE_SCAN, SCAN_PERIOD, 3);

    // Both fabric gates open behind the mux
    scan_en = 1'b1;
    expect_steady(SOURCE_SCAN, SCAN_PERIOD, 3);
    scan_en = 1'b0;

    rst_link_n = 1'b0;
    #1;
    if (link_reset !== 1'b0) fail("link reset not held off in scan");
    expect_steady(SOURCE_SCAN, SCAN_PERIOD, 2);
    rst_link_n = 1'b1;
    expect_steady(SOURCE_SCAN, SCAN_PERIOD, 2);

    @(negedge scan_clk);
    scan_running = 1'b0;
    #(4.0 * lo_period);
    if (rate_sel) @(negedge clk_fab_hi);
    else @(negedge clk_fab_lo);
    #1;
    scan_mode = 1'b0;
    expect_steady(active_source(), active_period(), 5);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Nominal rates, a few hundred ppm apart so that the phases drift
    hi_period = 1000.0 + random_time(-0.25, 0.25);
    lo_period = 2000.0 + random_time(-0.5, 0.5);
    rate_sel = $urandom_range(1);
    $display("seed %0d, clk_fab_hi %0.3f ps, clk_fab_lo %0.3f ps", seed, hi_period, lo_period);

    fork
      run_hi(random_time(0.0, 1000.0));
      run_lo(random_time(0.0, 2000.0));
    join_none

    // Settle from power-up, link in reset
    #(40.0 * lo_period);
    watching = 1'b1;
    rst_link_n = 1'b1;
    expect_steady(active_source(), active_period(), 4);

    for (int index = 0; index < SWITCHES; index++) begin
      #(random_time(5000.0, 60000.0));
      if (index == SWITCHES / 2) run_scan();
      pulse_link_reset(index % 2, 2 + $urandom_range(8));
      #(random_time(1000.0, 30000.0));
      if (rate_sel) lo_slip = random_time(0.0, lo_period);
      else hi_slip = random_time(0.0, hi_period);
      #(3.0 * lo_period);
      switch_rate(index % 3 == 1);
    end

    $display("link_clk shortest phase %0.1f ps, worst resume %0.2f new cycles after the switch", shortest, worst_resume);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("watchdog: the sequence did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
