// -----------------------------------------------------------------------------
// link_reset_count_tb.sv
// Link 0 totals with a link reset swept across a count
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module link_reset_count_tb;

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
  localparam int ADDRESS_CONTROL = 'h0004;

  localparam int LINK_STATUS         = 'h00;
  localparam int THRESHOLD_CORRECTED = 'h04;
  localparam int CORRECTED_TOTAL     = 'h10;
  localparam int UNCORRECTABLE_TOTAL = 'h14;
  localparam int CODEWORD_TOTAL      = 'h18;

  // lane_enable 0xF, one-codeword windows, no forced mask
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_00F0;

  localparam int OPCODE_READ  = 0;
  localparam int OPCODE_WRITE = 1;
  localparam int STATUS_DONE  = 0;

  function automatic int link_register(int link, int offset);
    return 'h100 + 'h20 * link + offset;
  endfunction

  // ===========================================================================
  // Sweep plan
  // ===========================================================================
  localparam int  LINK              = 0;
  localparam int  TEST_CODEWORD     = 8;
  localparam int  REFERENCE_FRAME   = 2;
  localparam int  FIRST_SWEEP_FRAME = 4;
  localparam int  POINTS            = 41;
  localparam int  KINDS             = 2;
  localparam real FIRST_OFFSET      = -7.875;
  localparam real OFFSET_STEP       = 0.25;
  localparam int  RESET_CYCLES      = 40;
  localparam int  REDUCED_SHIFT     = 200;
  localparam int  CORRECTED_ERRORS  = 2;
  localparam int  LEAD_CYCLES       = 100;
  localparam int  SEED              = 1;

  localparam int KIND_CORRECTED     = 0;
  localparam int KIND_UNCORRECTABLE = 1;

  // A sweep point resets the link after its test codeword, and the link
  // relocks on the next two markers, so the points take every other frame.
  localparam int FINAL_FRAME = FIRST_SWEEP_FRAME + 2 * KINDS * POINTS;

  function automatic int point_frame(int point);
    return FIRST_SWEEP_FRAME + 2 * point;
  endfunction

  function automatic int frame_kind(int frame);
    if (frame < FIRST_SWEEP_FRAME || frame >= FINAL_FRAME)
      return KIND_CORRECTED;
    return ((frame - FIRST_SWEEP_FRAME) / 2 < POINTS) ? KIND_CORRECTED : KIND_UNCORRECTABLE;
  endfunction

  function automatic bit has_test_codeword(int frame);
    return frame == REFERENCE_FRAME || frame == FINAL_FRAME ||
           (frame >= FIRST_SWEEP_FRAME && frame < FINAL_FRAME && (frame - FIRST_SWEEP_FRAME) % 2 == 0);
  endfunction

  function automatic string kind_name(int kind);
    return (kind == KIND_CORRECTED) ? "two corrected symbols" : "uncorrectable";
  endfunction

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
  // clk_fab_hi rises a quarter period ahead of clk_core. Both have one period,
  // so the phase holds for the whole run, and the sweep points, an eighth of
  // a period off the core edges, never meet an edge of either clock.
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

  // ===========================================================================
  // PHY
  // ===========================================================================
  // one word per lane at each phy_word_clk edge
  logic [49:0] frame_word      [LINKS][FRAME_CYCLES];
  int          built_frame     [LINKS] = '{default: -1};
  int          stream_position [LINKS] = '{default: -LEAD_CYCLES};

  // errors of the test codeword
  function automatic void plan_errors(int lane, int frame, int codeword);
    if (lane != LINK || codeword != TEST_CODEWORD || !has_test_codeword(frame))
      return;
    if (frame_kind(frame) == KIND_CORRECTED)
      add_random_errors(STREAM_TEST, CORRECTED_ERRORS, 0, CODE_SYMBOLS - 1);
    else
      add_reduced_generator(REDUCED_SHIFT);

    // reference decode
    decode_received();
    if (frame_kind(frame) == KIND_CORRECTED && (decode_uncorrectable || decode_corrected != CORRECTED_ERRORS))
      fail($sformatf("reference decoder: frame %0d test codeword gives %0d corrected, uncorrectable %0d",
                     frame, decode_corrected, decode_uncorrectable));
    if (frame_kind(frame) == KIND_UNCORRECTABLE && (!decode_uncorrectable || decode_corrected != 0))
      fail($sformatf("reference decoder: frame %0d test codeword gives %0d corrected, uncorrectable %0d",
                     frame, decode_corrected, decode_uncorrectable));
  endfunction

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
      plan_errors(lane, frame, codeword);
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

  task automatic wait_stream(int position);
    while (stream_position[LINK] < position)
      @(posedge phy_word_clk);
  endtask

  // ===========================================================================
  // Configuration access
  // ===========================================================================
  // A request is presented at the next drive point, or at the drive point
  // ahead of accept_edge when one is given. accepted is the edge at which it
  // was taken, so a read returns the register as it stood after that edge.
  int cfg_tag = 0;

  task automatic cfg_transfer(input int opcode, input int address, input logic [31:0] data,
                              output logic [31:0] value, output int accepted,
                              input int accept_edge = -1);
    logic [7:0] tag;
    int         waited;

    tag = 8'(cfg_tag);
    cfg_tag++;
    value    = 32'd0;
    accepted = -1;

    if (accept_edge >= 0) begin
      while (core_edges < accept_edge - 1)
        @(posedge core_drive);
      if (core_edges != accept_edge - 1)
        fail($sformatf("access planned for edge %0d presented too late", accept_edge));
    end else begin
      @(posedge core_drive);
    end
    cfg_req_data  = {2'(opcode), 6'd0, tag, 16'(address), data};
    cfg_req_valid = 1'b1;

    waited = 0;
    forever begin
      @(posedge core_check);
      if (cfg_req_ready === 1'b1)
        break;
      waited++;
      if (accept_edge >= 0 || waited > 100) begin
        fail($sformatf("request %h not accepted", cfg_req_data));
        cfg_req_valid = 1'b0;
        return;
      end
    end
    accepted = core_edges + 1;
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
      fail($sformatf("response %h to request with tag %h at %h", cfg_rsp_data, tag, address));
    value = cfg_rsp_data[31:0];
  endtask

  task automatic read_register(input int address, output logic [31:0] value, input int accept_edge = -1);
    int accepted;
    cfg_transfer(OPCODE_READ, address, 32'd0, value, accepted, accept_edge);
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    logic [31:0] unused;
    int          accepted;
    cfg_transfer(OPCODE_WRITE, address, value, unused, accepted);
  endtask

  // ===========================================================================
  // Totals of the test link
  // ===========================================================================
  typedef struct {
    int codewords;
    int corrected;
    int uncorrectable;
  } totals_t;

  task automatic clear_totals();
    write_register(link_register(LINK, CORRECTED_TOTAL), 32'd0);
    write_register(link_register(LINK, UNCORRECTABLE_TOTAL), 32'd0);
    write_register(link_register(LINK, CODEWORD_TOTAL), 32'd0);
  endtask

  task automatic read_totals(output totals_t totals);
    logic [31:0] value;
    read_register(link_register(LINK, CODEWORD_TOTAL), value);
    totals.codewords = int'(value);
    read_register(link_register(LINK, CORRECTED_TOTAL), value);
    totals.corrected = int'(value);
    read_register(link_register(LINK, UNCORRECTABLE_TOTAL), value);
    totals.uncorrectable = int'(value);
  endtask

  function automatic string totals_text(totals_t totals);
    return $sformatf("CODEWORD_TOTAL %0d, CORRECTED_TOTAL %0d, UNCORRECTABLE_TOTAL %0d",
                     totals.codewords, totals.corrected, totals.uncorrectable);
  endfunction

  // ===========================================================================
  // Count edge of a test codeword
  // ===========================================================================
  // Back-to-back reads of CORRECTED_TOTAL bracket the test codeword's count
  // within three edges. Every codeword is counted one codeword time after the
  // one before, so pairs of CODEWORD_TOTAL reads in the following codeword
  // times pick the edge out of the bracket.
  task automatic find_count_edge(input int frame, output int count_edge);
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] later;
    int          accepted;
    int          previous;
    int          low;
    int          high;
    int          base;

    count_edge = -1;
    wait_stream(frame * FRAME_CYCLES + TEST_CODEWORD * CODEWORD_CYCLES);
    write_register(link_register(LINK, CORRECTED_TOTAL), 32'd0);

    // bracket
    cfg_transfer(OPCODE_READ, link_register(LINK, CORRECTED_TOTAL), 32'd0, value, previous);
    if (value != 0) begin
      fail($sformatf("frame %0d: CORRECTED_TOTAL reads %0d ahead of the test codeword", frame, value));
      return;
    end
    low  = -1;
    high = -1;
    for (int i = 0; i < 400 && high < 0; i++) begin
      cfg_transfer(OPCODE_READ, link_register(LINK, CORRECTED_TOTAL), 32'd0, value, accepted);
      if (value != 0) begin
        low  = previous + 1;
        high = accepted;
        if (value != CORRECTED_ERRORS)
          fail($sformatf("frame %0d: CORRECTED_TOTAL reads %0d after the test codeword, expected %0d",
                         frame, value, CORRECTED_ERRORS));
      end
      previous = accepted;
    end
    if (high < 0) begin
      fail($sformatf("frame %0d: the test codeword was never counted", frame));
      return;
    end

    // edge within the bracket
    count_edge = high;
    for (int probe = low; probe < high; probe++) begin
      base = low + CODEWORD_CYCLES * (probe - low + 1);
      read_register(link_register(LINK, CODEWORD_TOTAL), earlier, base - 4);
      read_register(link_register(LINK, CODEWORD_TOTAL), later, base + probe - low);
      if (later == earlier + 1) begin
        count_edge = probe;
        break;
      end
      if (later != earlier) begin
        fail($sformatf("frame %0d: CODEWORD_TOTAL moved from %0d to %0d in three edges", frame, earlier, later));
        break;
      end
    end

    // both sides of the edge one codeword time on
    base = count_edge + CODEWORD_CYCLES * (high - low + 1);
    read_register(link_register(LINK, CODEWORD_TOTAL), earlier, base - 4);
    read_register(link_register(LINK, CODEWORD_TOTAL), later, base - 1);
    if (later != earlier)
      fail($sformatf("frame %0d: CODEWORD_TOTAL moved ahead of count edge %0d", frame, base));
    base += CODEWORD_CYCLES;
    read_register(link_register(LINK, CODEWORD_TOTAL), earlier, base - 3);
    read_register(link_register(LINK, CODEWORD_TOTAL), later, base);
    if (later != earlier + 1)
      fail($sformatf("frame %0d: CODEWORD_TOTAL did not step at count edge %0d", frame, base));
  endtask

  // ===========================================================================
  // Sweep point
  // ===========================================================================
  int  counted_points       [KINDS] = '{default: 0};
  int  missed_points        [KINDS] = '{default: 0};
  bit  first_counted        [KINDS] = '{default: 0};
  bit  last_counted         [KINDS] = '{default: 0};
  real first_counted_offset [KINDS] = '{default: 0.0};

  task automatic sweep_point(input int point, input int reference_edge);
    int          frame;
    int          kind;
    int          count_edge;
    real         offset;
    int          fall_edge;
    real         fraction;
    logic [31:0] value;
    totals_t     totals;
    bit          counted;
    bit          whole;

    frame      = point_frame(point);
    kind       = frame_kind(frame);
    count_edge = reference_edge + (frame - REFERENCE_FRAME) * FRAME_CYCLES;
    offset     = FIRST_OFFSET + OFFSET_STEP * (point % POINTS);
    fall_edge  = count_edge + int'($floor(offset));
    fraction   = offset - $floor(offset);

    // locked link, cleared totals
    wait_edge(count_edge - CODEWORD_CYCLES + 8);
    read_register(link_register(LINK, LINK_STATUS), value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("point %0d: link %0d not locked ahead of its test codeword (LINK_STATUS %h)", point, LINK, value));
      return;
    end
    clear_totals();
    read_totals(totals);
    if (totals.codewords != 0 || totals.corrected != 0 || totals.uncorrectable != 0)
      fail($sformatf("point %0d: %s after the clear", point, totals_text(totals)));
    if (core_edges >= fall_edge - 4) begin
      fail($sformatf("point %0d: set-up ran to edge %0d, past the reset at edge %0d", point, core_edges, fall_edge));
      return;
    end

    // reset
    wait_edge(fall_edge);
    #(fraction * PERIOD);
    rst_link_n = 1'b0;
    #(RESET_CYCLES * PERIOD);
    rst_link_n = 1'b1;

    // totals before the relock
    wait_edge(core_edges + 20);
    read_totals(totals);

    // A codeword in CODEWORD_TOTAL must bring its corrected symbols or its
    // uncorrectable count with it, and one left out must add to no total.
    counted = totals.codewords == 1;
    if (kind == KIND_CORRECTED)
      whole = counted ? (totals.corrected == CORRECTED_ERRORS && totals.uncorrectable == 0)
                      : (totals.codewords == 0 && totals.corrected == 0 && totals.uncorrectable == 0);
    else
      whole = counted ? (totals.corrected == 0 && totals.uncorrectable == 1)
                      : (totals.codewords == 0 && totals.corrected == 0 && totals.uncorrectable == 0);

    if (!whole) begin
      missed_points[kind]++;
      fail($sformatf("%s codeword, reset %0.3f cycles from count edge %0d: %s; expected %s, or all three 0",
                     kind_name(kind), offset, count_edge, totals_text(totals),
                     (kind == KIND_CORRECTED) ? "1, 2 and 0" : "1, 0 and 1"));
    end
    if (counted) begin
      if (counted_points[kind] == 0 || offset < first_counted_offset[kind])
        first_counted_offset[kind] = offset;
      counted_points[kind]++;
    end
    if (point % POINTS == 0)
      first_counted[kind] = counted;
    if (point % POINTS == POINTS - 1)
      last_counted[kind] = counted;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    int          reference_edge;
    int          final_edge;
    logic [31:0] value;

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

    seed_streams(SEED);
    field_setup();
    if (self_test() != 0)
      fail("reference code failed its self test");

    // power-up
    #(23.41 * PERIOD);
    rst_link_n = 1'b1;
    wait_edge(core_edges + 12);
    @(posedge core_drive);
    #(0.3);
    rst_core_n = 1'b1;
    wait_edge(core_edges + 8);

    // health settings
    write_register(ADDRESS_CONTROL, CONTROL_VALUE);
    write_register(link_register(LINK, THRESHOLD_CORRECTED), 32'd0);
    read_register(ADDRESS_CONTROL, value);
    if (value !== CONTROL_VALUE)
      fail($sformatf("CONTROL reads %h, expected %h", value, CONTROL_VALUE));

    // count edge without a reset
    find_count_edge(REFERENCE_FRAME, reference_edge);
    if (reference_edge < 0) begin
      fail("no reference count edge, so the sweep cannot run");
    end else begin
      note($sformatf("test codeword of frame %0d counted at edge %0d", REFERENCE_FRAME, reference_edge));

      // sweeps
      for (int point = 0; point < KINDS * POINTS; point++)
        sweep_point(point, reference_edge);

      // the relocked link counts on the same edges
      find_count_edge(FINAL_FRAME, final_edge);
      if (final_edge != reference_edge + (FINAL_FRAME - REFERENCE_FRAME) * FRAME_CYCLES)
        fail($sformatf("test codeword of frame %0d counted at edge %0d, expected %0d", FINAL_FRAME, final_edge,
                       reference_edge + (FINAL_FRAME - REFERENCE_FRAME) * FRAME_CYCLES));

      // span of each sweep
      for (int kind = 0; kind < KINDS; kind++) begin
        note($sformatf("%s codeword: %0d of %0d reset points counted it, first at %0.3f cycles, %0d points missed",
                       kind_name(kind), counted_points[kind], POINTS, first_counted_offset[kind], missed_points[kind]));
        if (first_counted[kind] || !last_counted[kind])
          fail($sformatf("%s codeword: the sweep does not span its count (first point counted %0d, last %0d)",
                         kind_name(kind), first_counted[kind], last_counted[kind]));
      end
    end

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
    #((FINAL_FRAME + 6) * FRAME_CYCLES * PERIOD);
    $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
    $fatal(1, "BENCH FAIL");
  end

endmodule
