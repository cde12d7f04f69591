// -----------------------------------------------------------------------------
// lane_symbol_reset_tb.sv
// Lane symbol of LINK_STATUS after link resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module lane_symbol_reset_tb;

  import fec_tb_pkg::*;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic [199:0] phy_rx_data;
  logic [3:0]   phy_rx_valid;
  wire          phy_word_clk;
  logic         rst_link_n;
  logic         clk_fab_hi;
  logic         clk_fab_lo;
  wire  [255:0] bundle_out_data;
  wire  [3:0]   bundle_out_lanes;
  wire          bundle_out_marker;
  wire          bundle_out_valid;
  logic         bundle_out_ready;
  logic [63:0]  cfg_req_data;
  logic         cfg_req_valid;
  wire          cfg_req_ready;
  wire  [63:0]  cfg_rsp_data;
  wire          cfg_rsp_valid;
  logic         cfg_rsp_ready;
  logic         clk_core;
  logic         rst_core_n;
  wire  [3:0]   link_mask;
  logic         rate_sel;
  logic         scan_mode;
  logic         scan_clk;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam int LINK_STATUS = 'h00;

  localparam int OPCODE_READ = 0;
  localparam int STATUS_DONE = 0;

  function automatic int link_register(int link, int offset);
    return 'h100 + 'h20 * link + offset;
  endfunction

  // ===========================================================================
  // Run plan
  // ===========================================================================
  localparam int  DEFAULT_SEED     = 35;
  localparam int  RESETS           = 8;
  localparam int  FIRST_READ_LINK  = 1;
  localparam int  SHORTEST_RESET   = 2;
  localparam int  LONGEST_RESET    = 20;
  localparam int  LEAD_CYCLES      = 100;
  localparam int  LOCK_LIMIT       = 4 * FRAME_CYCLES;
  localparam real LATE_READ_NS     = 900.0;
  localparam real READ_LIMIT_NS    = 1000.0;

  // stream start of each lane behind lane 0, in link cycles
  localparam int SKEW [LINKS] = '{0, 3, 7, 12};

  // ===========================================================================
  // Failures
  // ===========================================================================
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 60)
      $display("MISS %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // clk_fab_hi rises a quarter period ahead of clk_core, and reset edges are
  // placed at least 50 ps away from the edges of both clocks.
  localparam real PERIOD      = 1.0;
  localparam real LOW_PERIOD  = 2.0;
  localparam real HI_START    = 0.311;
  localparam real LO_START    = 0.573;
  localparam real CORE_START  = 0.561;
  localparam real DRIVE_DELAY = 0.1;

  int   core_edges = 0;
  logic core_drive = 1'b0;
  logic core_check = 1'b0;

  initial begin
    clk_fab_hi = 1'b0;
    #(HI_START);
    forever begin
      clk_fab_hi = 1'b1;
      #(PERIOD / 2) clk_fab_hi = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    clk_fab_lo = 1'b0;
    #(LO_START);
    forever begin
      clk_fab_lo = 1'b1;
      #(LOW_PERIOD / 2) clk_fab_lo = 1'b0;
      #(LOW_PERIOD / 2);
    end
  end

  // drive and sample points after each edge
  initial begin
    clk_core = 1'b0;
    #(CORE_START);
    forever begin
      core_edges++;
      clk_core = 1'b1;
      #(DRIVE_DELAY) core_drive = 1'b1;
      #(DRIVE_DELAY) core_check = 1'b1;
      #(PERIOD / 2 - 2 * DRIVE_DELAY);
      clk_core   = 1'b0;
      core_drive = 1'b0;
      core_check = 1'b0;
      #(PERIOD / 2);
    end
  end

  task automatic wait_edge(int edge_index);
    while (core_edges < edge_index)
      @(posedge clk_core);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge phy_word_clk);
  endtask

  // ===========================================================================
  // PHY
  // ===========================================================================
  // error-free frames, own lane number in each marker
  logic [49:0] frame_word      [LINKS][FRAME_CYCLES];
  int          built_frame     [LINKS] = '{default: -1};
  int          stream_position [LINKS];

  // frame of one lane, marker in codeword 0
  function automatic void build_frame(int lane, int frame);
    for (int codeword = 0; codeword < FRAME_CODEWORDS; codeword++) begin
      for (int j = 0; j < DATA_SYMBOLS; j++)
        sent[j] = below(lane, 1024);
      if (codeword == 0) begin
        for (int j = 0; j < 4; j++)
          sent[j] = MARKER_SYMBOL[j];
        sent[4] = lane;
      end
      encode();
      clear_errors();
      for (int w = 0; w < CODEWORD_CYCLES; w++)
        frame_word[lane][codeword * CODEWORD_CYCLES + w] = {10'(received[5 * w + 4]), 10'(received[5 * w + 3]),
                                                            10'(received[5 * w + 2]), 10'(received[5 * w + 1]),
                                                            10'(received[5 * w])};
    end
    built_frame[lane] = frame;
  endfunction

  // word launch, random words ahead of frame 0
  always @(posedge phy_word_clk) begin
    int position;
    #(DRIVE_DELAY);
    for (int k = 0; k < LINKS; k++) begin
      position = stream_position[k];
      if (position < 0) begin
        phy_rx_data[50 * k +: 50] = 50'(next_random(STREAM_GARBAGE));
      end else begin
        if (built_frame[k] != position / FRAME_CYCLES)
          build_frame(k, position / FRAME_CYCLES);
        phy_rx_data[50 * k +: 50] = frame_word[k][position % FRAME_CYCLES];
      end
      stream_position[k]++;
    end
  end

  // ===========================================================================
  // Configuration access
  // ===========================================================================
  int cfg_tag = 0;

  task automatic read_register(input int address, output logic [31:0] value);
    logic [7:0] tag;
    int         waited;

    tag = 8'(cfg_tag);
    cfg_tag++;
    value = 32'd0;

    @(posedge core_drive);
    cfg_req_data  = {2'(OPCODE_READ), 6'd0, tag, 16'(address), 32'd0};
    cfg_req_valid = 1'b1;

    waited = 0;
    forever begin
      @(posedge core_check);
      if (cfg_req_ready === 1'b1)
        break;
      waited++;
      if (waited > 100) begin
        fail($sformatf("request %h not accepted", cfg_req_data));
        cfg_req_valid = 1'b0;
        return;
      end
    end
    @(posedge core_drive);
    cfg_req_valid = 1'b0;

    waited = 0;
    forever begin
      @(posedge core_check);
      if (cfg_rsp_valid === 1'b1)
        break;
      waited++;
      if (waited > 100) begin
        fail($sformatf("no response to request %h", cfg_req_data));
        return;
      end
    end
    if (cfg_rsp_data[55:48] !== tag || cfg_rsp_data[47:32] !== 16'(address) || cfg_rsp_data[63:62] !== 2'(STATUS_DONE))
      fail($sformatf("response %h to read with tag %h at %h", cfg_rsp_data, tag, address));
    value = cfg_rsp_data[31:0];
  endtask

  // ===========================================================================
  // Lock
  // ===========================================================================
  task automatic wait_all_locked(input string what);
    logic [31:0] value;
    logic [3:0]  locked;
    int          start;

    start  = core_edges;
    locked = '0;
    while (locked != 4'b1111 && core_edges - start < LOCK_LIMIT) begin
      for (int k = 0; k < LINKS; k++) begin
        read_register(link_register(k, LINK_STATUS), value);
        locked[k] = value[0];
      end
    end
    if (locked != 4'b1111)
      fail($sformatf("%s: links locked %b after %0d clk_core cycles", what, locked, LOCK_LIMIT));
  endtask

  // ===========================================================================
  // Lane symbol reads
  // ===========================================================================
  int reads       = 0;
  int wrong_reads = 0;

  // The read must fall in the first microsecond after the release, with the
  // link not yet locked again, or it does not test the reset.
  task automatic check_lane_symbols(input int reset_index, input real release_time, input string when);
    logic [31:0] value;
    real         read_time;

    for (int k = FIRST_READ_LINK; k < LINKS; k++) begin
      read_register(link_register(k, LINK_STATUS), value);
      read_time = $realtime - release_time;
      reads++;
      if (value[25:16] !== 10'(k)) begin
        wrong_reads++;
        fail($sformatf("reset %0d, %s read %0.1f ns after release: link %0d LINK_STATUS[25:16] = %0d, expected %0d",
                       reset_index, when, read_time, k, value[25:16], k));
      end
      if (value[1:0] !== 2'b00)
        fail($sformatf("reset %0d, %s read: link %0d LINK_STATUS[1:0] = %b, expected 00 (out of reset, not locked)",
                       reset_index, when, k, value[1:0]));
      if (read_time > READ_LIMIT_NS)
        fail($sformatf("reset %0d, %s read of link %0d came %0.1f ns after release, past %0.0f ns",
                       reset_index, when, k, read_time, READ_LIMIT_NS));
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    int          seed;
    logic [31:0] value;
    int          delay;
    int          low_cycles;
    real         fraction;
    real         release_time;

    rate_sel         = 1'b1;
    rst_core_n       = 1'b0;
    rst_link_n       = 1'b0;
    phy_rx_valid     = 4'b1111;
    phy_rx_data      = '0;
    bundle_out_ready = 1'b1;
    cfg_req_valid    = 1'b0;
    cfg_req_data     = '0;
    cfg_rsp_ready    = 1'b1;
    scan_mode        = 1'b0;
    scan_clk         = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    for (int k = 0; k < LINKS; k++)
      stream_position[k] = -(LEAD_CYCLES + SKEW[k]);

    if (!$value$plusargs("seed=%d", seed))
      seed = DEFAULT_SEED;
    seed_streams(seed);
    field_setup();
    if (self_test() != 0)
      fail("reference code failed its self test");
    note($sformatf("seed %0d, %0d link resets", seed, RESETS));

    // power-up
    #(23.41 * PERIOD);
    rst_link_n = 1'b1;
    wait_edge(core_edges + 12);
    @(posedge core_drive);
    #(0.3);
    rst_core_n = 1'b1;
    wait_edge(core_edges + 8);
    wait_all_locked("power-up");

    for (int r = 0; r < RESETS; r++) begin

      // lane symbols once a frame start has followed the lock
      wait_link(FRAME_CYCLES);
      for (int k = FIRST_READ_LINK; k < LINKS; k++) begin
        read_register(link_register(k, LINK_STATUS), value);
        if (value[0] !== 1'b1 || value[25:16] !== 10'(k))
          fail($sformatf("ahead of reset %0d: link %0d LINK_STATUS %h, expected locked with lane symbol %0d",
                         r, k, value, k));
      end

      // reset at a random instant
      delay      = below(STREAM_TEST, 2 * FRAME_CYCLES);
      low_cycles = between(STREAM_TEST, SHORTEST_RESET, LONGEST_RESET);
      fraction   = 0.30 + 0.01 * between(STREAM_TEST, 0, 60);
      wait_link(delay + 1);
      #(fraction * PERIOD);
      rst_link_n = 1'b0;
      note($sformatf("reset %0d: rst_link_n low for %0d link cycles from cycle %0d of a link 1 frame",
                     r, low_cycles, stream_position[1] % FRAME_CYCLES));
      wait_link(low_cycles);
      #(fraction * PERIOD);
      rst_link_n   = 1'b1;
      release_time = $realtime;

      // first microsecond after the release
      wait_edge(core_edges + 8);
      check_lane_symbols(r, release_time, "early");
      #(release_time + LATE_READ_NS - $realtime);
      check_lane_symbols(r, release_time, "late");

      // relock
      wait_all_locked($sformatf("relock after reset %0d", r));
    end

    // read count
    note($sformatf("%0d of %0d lane symbol reads after a link reset gave the lane number", reads - wrong_reads, reads));
    if (reads != 2 * RESETS * (LINKS - FIRST_READ_LINK))
      fail($sformatf("%0d lane symbol reads made, expected %0d", reads, 2 * RESETS * (LINKS - FIRST_READ_LINK)));

    // verdict
    wait_edge(core_edges + 10);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $fatal(1, "BENCH FAIL");
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin
    #((RESETS * 7 + 4) * FRAME_CYCLES * PERIOD);
    $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
    $fatal(1, "BENCH FAIL");
  end

endmodule
