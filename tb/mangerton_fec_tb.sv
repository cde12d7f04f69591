// -----------------------------------------------------------------------------
// mangerton_fec_tb.sv
// Self-checking top-level testbench of mangerton_fec
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module mangerton_fec_tb;

  import fec_tb_pkg::*;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic [199:0] phy_rx_data;
  logic [3:0]   phy_rx_valid;
  wire          phy_word_clk;
  logic rst_link_n;
  logic clk_fab_hi;
  logic clk_fab_lo;
  wire  [255:0] bundle_out_data;
  wire  [3:0]   bundle_out_lanes;
  wire          bundle_out_marker;
  wire          bundle_out_valid;
  logic        bundle_out_ready;
  logic [63:0] cfg_req_data;
  logic        cfg_req_valid;
  wire          cfg_req_ready;
  wire  [63:0]  cfg_rsp_data;
  wire          cfg_rsp_valid;
  logic cfg_rsp_ready;
  logic clk_core;
  logic rst_core_n;
  wire  [3:0]   link_mask;
  logic        rate_sel;
  logic        scan_mode;
  logic        scan_clk;
  logic        scan_en;
  logic [15:0] scan_in;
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
  localparam int ADDRESS_ID            = 'h0000;
  localparam int ADDRESS_CONTROL       = 'h0004;
  localparam int ADDRESS_BUNDLE_STATUS = 'h0008;
  localparam int ADDRESS_DESKEW_FLAGS  = 'h000C;

  localparam int LINK_STATUS             = 'h00;
  localparam int THRESHOLD_CORRECTED     = 'h04;
  localparam int THRESHOLD_UNCORRECTABLE = 'h08;
  localparam int WINDOW_COUNTS           = 'h0C;
  localparam int CORRECTED_TOTAL         = 'h10;
  localparam int UNCORRECTABLE_TOTAL     = 'h14;
  localparam int CODEWORD_TOTAL          = 'h18;
  localparam int DESKEW_EVENTS           = 'h1C;

  localparam logic [31:0] ID_VALUE      = 32'h4D46_4543;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0AF0;

  localparam int OPCODE_READ  = 0;
  localparam int OPCODE_WRITE = 1;

  localparam int STATUS_DONE          = 0;
  localparam int STATUS_ADDRESS_ERROR = 1;
  localparam int STATUS_OPCODE_ERROR  = 2;

  function automatic int link_register(int link, int offset);
    return 'h100 + 'h20 * link + offset;
  endfunction

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string       test_name;
  int unsigned seed          = 0;
  real         core_period   = 0.0;
  real         fab_hi_period = 0.0;
  real         fab_lo_period = 0.0;
  real         scan_period   = 0.0;
  real         watchdog_ns   = 0.0;

  // ===========================================================================
  // Failures
  // ===========================================================================
  int failures         = 0;
  int printed_failures = 0;

  function automatic void fail(string text);
    failures++;
    if (printed_failures < 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    else if (printed_failures == 40)
      $display("BENCH FAIL further failures are counted, not printed");
    printed_failures++;
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // Periods come from plusargs and are read at time 0, before the first
  // edge. Every phy_word_clk edge is traced to the fabric clock that made it
  // by its time, so the periods given must keep the fabric edges apart.
  localparam real DRIVE_DELAY = 0.1;

  real  hi_rise_time   = -1.0;
  real  lo_rise_time   = -1.0;
  real  scan_rise_time = -1.0;
  real  core_rise_time = -1.0;
  int   core_edges     = 0;
  logic core_drive     = '0;
  logic core_check     = '0;

  // Model of the two-flop core reset synchronizer: core_in_reset is set when
  // the core is in reset at the coming rising edge of clk_core.
  logic core_sync_first  = 1'b0;
  logic core_sync_second = 1'b0;
  bit   core_in_reset    = 1'b1;

  initial begin
    clk_fab_hi = 1'b0;
    #0.311;
    forever begin
      hi_rise_time = $realtime;
      clk_fab_hi = 1'b1;
      #(fab_hi_period / 2) clk_fab_hi = 1'b0;
      #(fab_hi_period / 2);
    end
  end

  initial begin
    clk_fab_lo = 1'b0;
    #0.573;
    forever begin
      lo_rise_time = $realtime;
      clk_fab_lo = 1'b1;
      #(fab_lo_period / 2) clk_fab_lo = 1'b0;
      #(fab_lo_period / 2);
    end
  end

  initial begin
    scan_clk = 1'b0;
    #2.9;
    forever begin
      scan_rise_time = $realtime;
      scan_clk = 1'b1;
      #(scan_period / 2) scan_clk = 1'b0;
      #(scan_period / 2);
    end
  end

  // Inputs change DRIVE_DELAY after the edge and checks sample one
  // DRIVE_DELAY later, so nothing races the edge in any simulator.
  initial begin
    clk_core   = 1'b0;
    core_drive = 1'b0;
    core_check = 1'b0;
    #0.137;
    forever begin
      core_sync_second = core_sync_first;
      core_sync_first  = rst_core_n;
      core_in_reset    = !core_sync_second;
      core_rise_time   = $realtime;
      core_edges++;
      clk_core = 1'b1;
      #(DRIVE_DELAY) core_drive = 1'b1;
      #(DRIVE_DELAY) core_check = 1'b1;
      #(core_period / 2 - 2 * DRIVE_DELAY);
      clk_core   = 1'b0;
      core_drive = 1'b0;
      core_check = 1'b0;
      #(core_period / 2);
    end
  end

  // ===========================================================================
  // Frame store
  // ===========================================================================
  localparam int SLOTS           = 16;
  localparam int HISTORY_FRAMES  = 48;
  localparam int LEAD_CYCLES     = 100;

  logic [49:0] tx_word  [LINKS][SLOTS][FRAME_CYCLES];
  logic [63:0] exp_word [LINKS][SLOTS][FRAME_WORDS];
  int          slot_frame [LINKS][SLOTS]             = '{default: '{default: -1}};
  int          frame_payload [FRAME_SYMBOLS];

  int history_corrected     [LINKS][HISTORY_FRAMES * FRAME_CODEWORDS] = '{default: '{default: 0}};
  int total_corrected       [LINKS]                                   = '{default: 0};
  int total_uncorrectable   [LINKS]                                   = '{default: 0};
  int reduced_generator_codewords [LINKS]                             = '{default: 0};
  int beyond_seven_codewords      [LINKS]                             = '{default: 0};

  // ===========================================================================
  // Error plans
  // ===========================================================================
  typedef enum int {
    PLAN_NONE,
    PLAN_LIGHT,
    PLAN_MIXED,
    PLAN_SEQUENCE,
    PLAN_REGISTERS,
    PLAN_MARKERS
  } plan_t;

  plan_t plan             = PLAN_NONE;
  int    plan_first_frame = 0;
  int    plan_last_frame  = 0;
  int    cluster_frame    = -1;

  // corrected symbols of link 2 per codeword in the health frame
  int health_pattern [FRAME_CODEWORDS] = '{2, 2, 3, 2, 0, 2, 3, 3, 2, 1, 2, 2, 4, 2, 2, 2};
  int health_frame                     = 0;
  int uniform_frame                    = 0;

  // marker damage: missed markers on links 0 and 2, wrong lane on link 3
  int missed_marker_first [LINKS] = '{default: 0};
  int missed_marker_count [LINKS] = '{default: 0};
  int wrong_lane_first            = 0;
  int wrong_lane_last             = 0;

  function automatic int lane_symbol(int lane, int frame);
    if (plan == PLAN_MARKERS && lane == 3 && frame >= wrong_lane_first && frame <= wrong_lane_last)
      return 1;
    return lane;
  endfunction

  function automatic int first_error_position(int cw);
    return (cw == 0) ? 5 : 0;
  endfunction

  // Per-codeword count with no two neighbours equal, so that one codeword
  // counted twice cannot hide behind its successor.
  function automatic int sequence_errors(int lane, int n);
    return 1 + ((n + lane) % 3);
  endfunction

  function automatic void plan_errors(int lane, int frame, int cw);
    int kind;
    int low;

    low = first_error_position(cw);
    case (plan)
      PLAN_NONE: ;

      PLAN_LIGHT: begin
        if (frame >= plan_first_frame && frame <= plan_last_frame) begin
          kind = below(lane, 100);
          if (kind >= 95)
            add_random_errors(lane, 3, low, CODE_SYMBOLS - 1);
          else if (kind >= 85)
            add_random_errors(lane, 2, low, CODE_SYMBOLS - 1);
          else if (kind >= 55)
            add_random_errors(lane, 1, low, CODE_SYMBOLS - 1);
        end
      end

      PLAN_MIXED: begin
        // Roots packed at codeword boundaries. Seven errors fill the last two
        // words of an even codeword and three to five hit word 0 of the next,
        // so six to eight roots wait in a pooled root queue at once.
        if (frame == cluster_frame) begin
          if (cw % 2 == 0) begin
            add_random_errors(lane, 7, CODE_SYMBOLS - 10, CODE_SYMBOLS - 1);
          end else begin
            add_random_errors(lane, between(lane, 3, 5), 0, 4);
            add_random_errors(lane, between(lane, 0, 2), 5, 9);
          end
        end

        if (frame >= plan_first_frame && frame <= plan_last_frame) begin
          kind = (cw + 3 * frame + lane) % 10;
          if (cw == 0 && kind >= 3 && kind <= 5)
            kind = 0;
          case (kind)
            0: add_random_errors(lane, between(lane, 1, 7), low, CODE_SYMBOLS - 1);
            1: add_burst(lane, between(lane, low, CODE_SYMBOLS - 7), between(lane, 1, 7));
            2: add_random_errors(lane, 7, low, CODE_SYMBOLS - 1);
            3: add_random_errors(lane, between(lane, 8, 14), 0, CODE_SYMBOLS - 1);
            4: add_burst(lane, between(lane, 0, CODE_SYMBOLS - 14), between(lane, 8, 14));
            5: add_reduced_generator(between(lane, 14, DATA_SYMBOLS));
            6: ;
            7: add_random_errors(lane, between(lane, 1, 7), DATA_SYMBOLS, CODE_SYMBOLS - 1);
            8: begin
              // one marker symbol hit still leaves four of five matching
              if (cw == 0)
                add_burst(lane, between(lane, 0, 4), 1);
              add_random_errors(lane, between(lane, 1, 6), low, CODE_SYMBOLS - 1);
            end
            9: begin
              // five roots in one word, the rest in the next
              add_burst(lane, 5 * between(lane, (cw == 0) ? 1 : 0, 102) + between(lane, 0, 2), between(lane, 5, 7));
            end
            default: ;
          endcase
        end
      end

      PLAN_SEQUENCE: begin
        if (frame >= plan_first_frame)
          add_random_errors(lane, sequence_errors(lane, frame * FRAME_CODEWORDS + cw), low, CODE_SYMBOLS - 1);
      end

      PLAN_REGISTERS: begin
        if (frame >= 1) begin
          case (lane)
            0: add_random_errors(lane, 1, low, CODE_SYMBOLS - 1);
            1: add_random_errors(lane, 2, low, CODE_SYMBOLS - 1);
            2: begin
              if (frame >= uniform_frame)
                add_random_errors(lane, 2, low, CODE_SYMBOLS - 1);
              else
                add_random_errors(lane, health_pattern[cw], low, CODE_SYMBOLS - 1);
            end
            3: begin
              if (frame == health_frame && cw == 5)
                add_reduced_generator(200);
              if (frame == health_frame && cw == 11)
                add_random_errors(lane, 1, low, CODE_SYMBOLS - 1);
            end
            default: ;
          endcase
        end
      end

      PLAN_MARKERS: begin
        // two fixed marker symbols wrong: three of five match, so the
        // marker is missed while the code still corrects the word
        if (cw == 0 && frame >= missed_marker_first[lane] &&
            frame < missed_marker_first[lane] + missed_marker_count[lane]) begin
          add_burst(lane, 1, 1);
          add_burst(lane, 3, 1);
        end
      end

      default: ;
    endcase
  endfunction

  // ===========================================================================
  // Frame builder
  // ===========================================================================
  function automatic void build_frame(int lane, int frame);
    int slot;
    int n;
    int fill;
    int word;
    logic [127:0] accumulator;

    slot = frame % SLOTS;
    for (int cw = 0; cw < FRAME_CODEWORDS; cw++) begin
      for (int j = 0; j < DATA_SYMBOLS; j++)
        sent[j] = below(lane, 1024);
      if (cw == 0) begin
        for (int j = 0; j < 4; j++)
          sent[j] = MARKER_SYMBOL[j];
        sent[4] = lane_symbol(lane, frame);
        sent[5] = frame % 1024;
        sent[6] = (lane << 8) | (sent[6] & 'hFF);
      end
      encode();

      clear_errors();
      plan_errors(lane, frame, cw);
      decode_received();

      n = frame * FRAME_CODEWORDS + cw;
      if (frame < HISTORY_FRAMES)
        history_corrected[lane][n] = decode_corrected;
      total_corrected[lane]     += decode_corrected;
      total_uncorrectable[lane] += decode_uncorrectable;
      if (error_count() > T_CORRECT)
        beyond_seven_codewords[lane]++;
      if (decode_length == 1 && decode_roots == 0 && error_count() == PARITY_SYMBOLS)
        reduced_generator_codewords[lane]++;
      if (error_count() <= T_CORRECT && decode_uncorrectable)
        fail($sformatf("bench reference decoder: %0d errors not corrected (lane %0d frame %0d codeword %0d)",
                       error_count(), lane, frame, cw));

      for (int w = 0; w < CODEWORD_CYCLES; w++)
        tx_word[lane][slot][cw * CODEWORD_CYCLES + w] = {10'(received[5 * w + 4]), 10'(received[5 * w + 3]),
                                                         10'(received[5 * w + 2]), 10'(received[5 * w + 1]),
                                                         10'(received[5 * w])};
      for (int i = 0; i < DATA_SYMBOLS; i++)
        frame_payload[cw * DATA_SYMBOLS + i] = decoded[i];
    end

    // payload packing, least significant bit first
    accumulator = '0;
    fill        = 0;
    word        = 0;
    for (int s = 0; s < FRAME_SYMBOLS; s++) begin
      accumulator = accumulator | (128'(frame_payload[s]) << fill);
      fill += 10;
      if (fill >= 64) begin
        exp_word[lane][slot][word] = accumulator[63:0];
        accumulator = accumulator >> 64;
        fill -= 64;
        word++;
      end
    end
    if (word != FRAME_WORDS || fill != 0)
      fail("bench packing does not give 1265 words a frame");
    slot_frame[lane][slot] = frame;
  endfunction

  // ===========================================================================
  // PHY
  // ===========================================================================
  // Lane k sends word p of its own stream at each phy_word_clk edge; the
  // stream position starts at -(LEAD_CYCLES + skew), which is the skew.
  int  stream_position [LINKS] = '{default: 0};
  int  link_edges              = 0;
  int  edge_source             = 0;
  real link_edge_time          = 0.0;

  function automatic void set_skews(int s0, int s1, int s2, int s3);
    stream_position[0] = -(LEAD_CYCLES + s0);
    stream_position[1] = -(LEAD_CYCLES + s1);
    stream_position[2] = -(LEAD_CYCLES + s2);
    stream_position[3] = -(LEAD_CYCLES + s3);
  endfunction

  function automatic void launch_words();
    int position;
    int frame;
    int slot;
    logic [49:0] word;

    for (int k = 0; k < LINKS; k++) begin
      position = stream_position[k];
      if (position < 0) begin
        word = 50'(next_random(STREAM_GARBAGE));
      end else begin
        frame = position / FRAME_CYCLES;
        slot  = frame % SLOTS;
        if (slot_frame[k][slot] != frame)
          build_frame(k, frame);
        word = tx_word[k][slot][position % FRAME_CYCLES];
      end
      phy_rx_data[50 * k +: 50] = word;
      stream_position[k]++;
    end
  endfunction

  // ===========================================================================
  // Rate switch measurement
  // ===========================================================================
  bit  switch_waiting             = 0;
  int  switch_new_source          = 0;
  real switch_last_old_edge       = 0.0;
  real switch_first_time          = 0.0;
  real switch_new_period          = 0.0;
  real switch_old_period          = 0.0;
  int  first_new_position [LINKS] = '{default: 0};
  bit  resume_waiting             = 0;
  int  resume_worst               = 0;
  int  resume_last                = 0;
  real switch_gap_worst           = 0.0;

  always @(posedge phy_word_clk) begin
    link_edges++;
    link_edge_time = $realtime;
    if ($realtime == hi_rise_time)
      edge_source = 1;
    else if ($realtime == lo_rise_time)
      edge_source = 0;
    else
      edge_source = -1;

    if (switch_waiting) begin
      if (edge_source == switch_new_source) begin
        switch_waiting    = 0;
        switch_first_time = $realtime;
        for (int k = 0; k < LINKS; k++)
          first_new_position[k] = stream_position[k];
        resume_waiting = 1;
        if ($realtime - switch_last_old_edge > switch_gap_worst)
          switch_gap_worst = $realtime - switch_last_old_edge;
        if ($realtime - switch_last_old_edge > switch_old_period + 4 * switch_new_period)
          fail($sformatf("link clock paused %0.3f ns at a rate switch", $realtime - switch_last_old_edge));
      end else begin
        switch_last_old_edge = $realtime;
      end
    end

    #(DRIVE_DELAY);
    launch_words();
  end

  // ===========================================================================
  // Link clock phases
  // ===========================================================================
  bit  pulse_watch      = 0;
  real link_last_change = -1.0;
  real link_pulse_min   = 1.0e9;
  real reset_pulse_min  = 1.0e9;
  int  reset_link_edges = 0;

  always @(phy_word_clk) begin
    real phase;
    if (pulse_watch) begin
      if ($isunknown(phy_word_clk)) begin
        fail("phy_word_clk is unknown");
      end else begin
        if (link_last_change >= 0.0) begin
          phase = $realtime - link_last_change;
          if (phase < link_pulse_min)
            link_pulse_min = phase;
          if (!rst_link_n && phase < reset_pulse_min)
            reset_pulse_min = phase;
          if (phase < 0.45 * fab_hi_period - 0.0005)
            fail($sformatf("phy_word_clk phase of %0.0f ps", phase * 1000.0));
        end
        if (!rst_link_n && phy_word_clk)
          reset_link_edges++;
      end
      link_last_change = $realtime;
    end
  end

  // ===========================================================================
  // Core-side outputs change only at rising clk_core edges
  // ===========================================================================
  bit checks_on = 0;

  always @(cfg_req_ready or cfg_rsp_valid or bundle_out_valid) begin
    if (checks_on && $realtime != core_rise_time)
      fail($sformatf("cfg_req_ready/cfg_rsp_valid/bundle_out_valid changed %0.3f ns after the clk_core edge (%b%b%b)",
                     $realtime - core_rise_time, cfg_req_ready, cfg_rsp_valid, bundle_out_valid));
  end

  function automatic bit at_drive_point();
    real offset;
    offset = $realtime - core_rise_time - DRIVE_DELAY;
    return offset > -0.0005 && offset < 0.0005;
  endfunction

  // The bench moves its own core-side inputs only at drive points, so the
  // checks one step later see what the coming edge will see.
  always @(cfg_req_valid or cfg_req_data or cfg_rsp_ready or bundle_out_ready) begin
    if (checks_on && !at_drive_point())
      fail("bench drove a core-side input away from its drive point");
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  bit  lane_active   [LINKS]   = '{default: 0};
  int  lane_frame    [LINKS]   = '{default: 0};
  int  lane_slot     [LINKS]   = '{default: 0};
  int  lane_word     [LINKS]   = '{default: 0};
  bit  allow_leave   [LINKS]   = '{default: 0};
  bit  leave_granted [LINKS]   = '{default: 0};
  int  lane_joins    [LINKS]   = '{default: 0};
  int  leaves_at_start [LINKS] = '{default: 0};
  int  leaves_midframe [LINKS] = '{default: 0};
  int  frames_checked [LINKS]  = '{default: 0};
  int  words_checked           = 0;
  int  bundle_word_index       = 0;
  int  bundle_frames           = 0;
  int  marker_edge             = -1;     // transfer edge of the last frame start
  int  full_markers            = 0;
  int  expect_join_frame       = -1;     // first frame after a core reset, -1 for any
  real marker_time [$];
  int  marker_lanes [$];
  int  data_mismatches         = 0;

  function automatic int count_lanes(logic [3:0] lanes);
    return int'(lanes[0]) + int'(lanes[1]) + int'(lanes[2]) + int'(lanes[3]);
  endfunction

  function automatic bit all_lanes_active();
    return lane_active[0] && lane_active[1] && lane_active[2] && lane_active[3];
  endfunction

  // Position in lane k's stream of the PHY word that carried the last
  // symbol touching word m of frame f.
  function automatic int word_launch_position(int frame, int m);
    int symbol;
    int cw;
    symbol = (64 * m + 63) / 10;
    cw     = symbol / DATA_SYMBOLS;
    return frame * FRAME_CYCLES + cw * CODEWORD_CYCLES + (symbol % DATA_SYMBOLS) / 5;
  endfunction

  function automatic void score_word(logic [255:0] data, logic [3:0] lanes, logic marker, real transfer_time);
    logic [63:0] lane_data;
    int id;
    int slot;
    int frame;
    int common_frame;
    int common_word;
    bit resumed;
    int cycles;

    words_checked++;
    if (lanes == 4'b0000)
      fail("valid bundle word with no lane");
    if (marker) begin
      bundle_frames++;
      marker_edge = core_edges + 1;
      bundle_word_index = 1;
      marker_time.push_back(transfer_time);
      marker_lanes.push_back(count_lanes(lanes));
    end else begin
      bundle_word_index++;
    end

    common_frame = -1;
    common_word  = -1;
    resumed      = 1;
    for (int k = 0; k < LINKS; k++) begin
      lane_data = data[64 * k +: 64];

      // lane without data
      if (!lanes[k]) begin
        if (lane_data !== 64'd0)
          fail($sformatf("lane %0d carries no data but reads %h", k, lane_data));
        if (lane_active[k]) begin
          if (marker && lane_word[k] == FRAME_WORDS)
            leaves_at_start[k]++;
          else if (allow_leave[k] || leave_granted[k])
            leaves_midframe[k]++;
          else
            fail($sformatf("lane %0d left the bundle at word %0d of frame %0d", k, lane_word[k], lane_frame[k]));
          lane_active[k]   = 0;
          leave_granted[k] = 0;
        end
        continue;
      end

      // frame start; a lane allowed to leave may have left with no word to show it
      if (marker) begin
        if (lane_active[k] && lane_word[k] != FRAME_WORDS) begin
          if (leave_granted[k]) begin
            leaves_midframe[k]++;
            lane_active[k] = 0;
          end else begin
            fail($sformatf("lane %0d frame %0d cut short at word %0d", k, lane_frame[k], lane_word[k]));
          end
        end
        id   = int'(lane_data[59:50]);
        slot = id % SLOTS;
        if (slot_frame[k][slot] < 0 || slot_frame[k][slot] % 1024 != id || exp_word[k][slot][0] !== lane_data) begin
          fail($sformatf("lane %0d marker word %h matches no frame sent", k, lane_data));
          lane_active[k] = 0;
          continue;
        end
        frame = slot_frame[k][slot];
        if (lane_active[k] && frame != lane_frame[k] + 1)
          fail($sformatf("lane %0d went from frame %0d to frame %0d", k, lane_frame[k], frame));
        if (!lane_active[k]) begin
          lane_joins[k]++;
          if (expect_join_frame >= 0 && frame != expect_join_frame)
            fail($sformatf("lane %0d joined at frame %0d, expected the next frame start %0d", k, frame, expect_join_frame));
        end
        if (common_frame < 0)
          common_frame = frame;
        else if (frame != common_frame)
          fail($sformatf("lane %0d carries frame %0d beside frame %0d", k, frame, common_frame));
        lane_active[k]   = 1;
        leave_granted[k] = 0;
        lane_frame[k]    = frame;
        lane_slot[k]     = slot;
        lane_word[k]     = 1;
      end

      // frame body
      else begin
        if (!lane_active[k]) begin
          fail($sformatf("lane %0d joined the bundle in mid-frame", k));
          continue;
        end
        if (lane_word[k] >= FRAME_WORDS) begin
          fail($sformatf("lane %0d frame %0d runs past 1265 words", k, lane_frame[k]));
          continue;
        end
        if (lane_data !== exp_word[k][lane_slot[k]][lane_word[k]]) begin
          data_mismatches++;
          fail($sformatf("lane %0d frame %0d word %0d: expected %h, seen %h", k, lane_frame[k], lane_word[k],
                         exp_word[k][lane_slot[k]][lane_word[k]], lane_data));
        end
        if (common_word < 0)
          common_word = lane_word[k];
        else if (lane_word[k] != common_word)
          fail($sformatf("lane %0d at word %0d beside word %0d", k, lane_word[k], common_word));
        lane_word[k]++;
        if (lane_word[k] == FRAME_WORDS)
          frames_checked[k]++;
      end

      if (word_launch_position(lane_frame[k], lane_word[k] - 1) < first_new_position[k])
        resumed = 0;
    end
    if (marker) begin
      expect_join_frame = -1;
      if (lanes == 4'b1111 && all_lanes_active())
        full_markers++;
    end

    // rate switch resume
    if (resume_waiting && resumed) begin
      resume_waiting = 0;
      cycles = int'(((transfer_time - switch_first_time) / switch_new_period) + 0.999);
      resume_last = cycles;
      if (cycles > resume_worst)
        resume_worst = cycles;
    end
  endfunction

  // ===========================================================================
  // Core-side monitor
  // ===========================================================================
  bit          cfg_outstanding    = 0;
  int          cfg_accept_edge    = 0;
  logic [63:0] cfg_pending        = '0;
  logic [63:0] response_queue [$];
  int          responses          = 0;

  bit           bundle_waiting = 0;
  logic [255:0] waiting_data   = '0;
  logic [3:0]   waiting_lanes  = '0;
  logic         waiting_marker = '0;

  always @(posedge core_check) begin
    bit expected_ready;
    bit expected_response;
    real next_edge;

    next_edge = core_rise_time + core_period;
    for (int k = 0; k < LINKS; k++)
      if (allow_leave[k] && lane_active[k])
        leave_granted[k] = 1;
    if (checks_on) begin

      // core in reset at the coming edge
      if (core_in_reset) begin
        if (cfg_req_ready !== 1'b0 || cfg_rsp_valid !== 1'b0 || bundle_out_valid !== 1'b0)
          fail($sformatf("core in reset at the coming edge but cfg_req_ready/cfg_rsp_valid/bundle_out_valid = %b%b%b",
                         cfg_req_ready, cfg_rsp_valid, bundle_out_valid));
        if (link_mask !== 4'b1111)
          fail($sformatf("core in reset at the coming edge but link_mask = %b", link_mask));
        cfg_outstanding = 0;
        bundle_waiting  = 0;
        for (int k = 0; k < LINKS; k++)
          lane_active[k] = 0;
      end

      else begin
        if ($isunknown({cfg_req_ready, cfg_rsp_valid, bundle_out_valid, link_mask}))
          fail("a control output is unknown");
        if (bundle_out_valid === 1'b1 && $isunknown({bundle_out_lanes, bundle_out_marker}))
          fail("bundle_out_lanes or bundle_out_marker unknown with a valid word");

        // configuration
        expected_ready    = !cfg_outstanding;
        expected_response = cfg_outstanding && (core_edges + 1 >= cfg_accept_edge + 2);
        if (cfg_req_ready !== expected_ready) begin
          if (cfg_outstanding)
            fail($sformatf("cfg_req_ready = %b with a response waiting or in preparation", cfg_req_ready));
          else
            fail($sformatf("cfg_req_ready = %b with no request in hand", cfg_req_ready));
        end
        if (cfg_rsp_valid !== expected_response)
          fail($sformatf("cfg_rsp_valid = %b, expected %b (request accepted at edge %0d, coming edge %0d)",
                         cfg_rsp_valid, expected_response, cfg_accept_edge, core_edges + 1));
        if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1 && cfg_outstanding) begin
          if (cfg_rsp_data[55:48] !== cfg_pending[55:48] || cfg_rsp_data[47:32] !== cfg_pending[47:32])
            fail($sformatf("response %h does not match request %h", cfg_rsp_data, cfg_pending));
          if (cfg_rsp_data[61:56] !== 6'd0)
            fail($sformatf("response %h has nonzero bits 61:56", cfg_rsp_data));
          if (cfg_rsp_data[63:62] == 2'd3)
            fail($sformatf("response %h has status 3", cfg_rsp_data));
          if ((cfg_rsp_data[63:62] != 2'd0 || cfg_pending[63:62] != 2'(OPCODE_READ)) && cfg_rsp_data[31:0] !== 32'd0)
            fail($sformatf("response %h to a write or an error carries data", cfg_rsp_data));
          response_queue.push_back(cfg_rsp_data);
          responses++;
          cfg_outstanding = 0;
        end
        if (cfg_req_valid && cfg_req_ready === 1'b1) begin
          cfg_outstanding = 1;
          cfg_accept_edge = core_edges + 1;
          cfg_pending     = cfg_req_data;
        end

        // bundle word held while it waits
        if (bundle_waiting) begin
          if (bundle_out_valid !== 1'b1)
            fail("bundle_out_valid fell before its word was taken");
          else if (bundle_out_data !== waiting_data || bundle_out_lanes !== waiting_lanes || bundle_out_marker !== waiting_marker)
            fail("bundle word changed while it waited");
        end
        bundle_waiting = (bundle_out_valid === 1'b1 && bundle_out_ready !== 1'b1);
        waiting_data   = bundle_out_data;
        waiting_lanes  = bundle_out_lanes;
        waiting_marker = bundle_out_marker;
        if (bundle_out_valid === 1'b1 && bundle_out_ready === 1'b1)
          score_word(bundle_out_data, bundle_out_lanes, bundle_out_marker, next_edge);
      end
    end
  end

  // ===========================================================================
  // Bundle ready patterns
  // ===========================================================================
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_FRAME_BURSTS,
    READY_LOW
  } ready_mode_t;

  ready_mode_t ready_mode        = READY_ALWAYS;
  int          ready_low_percent = 0;
  int          burst_left        = 0;
  int          burst_start_word  = 1100;
  int          burst_frame       = -1;
  int          bursts_made       = 0;

  always @(posedge core_drive) begin
    logic ready;
    ready = 1'b1;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = (below(STREAM_READY, 100) >= ready_low_percent);
      READY_FRAME_BURSTS: begin
        // a burst of 15 to 20 low cycles late in each output frame, where the
        // reader drains the tail just before the next frame start
        if (burst_left > 0) begin
          ready = 1'b0;
          burst_left--;
        end else if (bundle_word_index >= burst_start_word && burst_frame != bundle_frames) begin
          burst_frame      = bundle_frames;
          burst_left       = between(STREAM_READY, 15, 20) - 1;
          burst_start_word = between(STREAM_READY, 1040, 1250);
          bursts_made++;
          ready = 1'b0;
        end else begin
          ready = (below(STREAM_READY, 100) >= 2);
        end
      end
      READY_LOW: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    bundle_out_ready = ready;
  end

  // ===========================================================================
  // Configuration access
  // ===========================================================================
  int cfg_tag  = 0;
  bit cfg_busy = 0;

  task automatic wait_drive(int cycles);
    repeat (cycles) @(posedge core_drive);
  endtask

  // Request is presented from the next drive point, or so that it is accepted
  // at edge accept_edge when that is given.
  task automatic cfg_transfer(input int opcode, input int address, input logic [31:0] data,
                              output int status, output logic [31:0] read_data,
                              input int accept_edge = -1);
    logic [7:0]  tag;
    logic [63:0] response;
    bit          accepted;
    int          waited;

    while (cfg_busy)
      @(posedge core_drive);
    cfg_busy = 1;
    tag = 8'(cfg_tag);
    cfg_tag++;
    status    = -1;
    read_data = 32'd0;
    if (accept_edge >= 0) begin
      while (core_edges < accept_edge - 1)
        @(posedge core_drive);
      if (core_edges != accept_edge - 1 || !at_drive_point())
        fail($sformatf("access planned for edge %0d presented too late", accept_edge));
    end else begin
      @(posedge core_drive);
    end
    cfg_req_data  = {2'(opcode), 6'd0, tag, 16'(address), data};
    cfg_req_valid = 1'b1;
    accepted = 0;
    waited   = 0;
    while (!accepted) begin
      accepted = (cfg_req_ready === 1'b1);
      if (accept_edge >= 0 && !accepted)
        fail($sformatf("access planned for edge %0d not accepted there", accept_edge));
      @(posedge core_drive);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("request %h never accepted", cfg_req_data));
        cfg_req_valid = 1'b0;
        cfg_busy      = 0;
        return;
      end
    end
    cfg_req_valid = 1'b0;

    waited = 0;
    while (response_queue.size() == 0) begin
      @(posedge core_drive);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no response to tag %h", tag));
        cfg_busy = 0;
        return;
      end
    end
    cfg_busy = 0;
    response = response_queue.pop_front();
    if (response[55:48] != tag)
      fail($sformatf("response tag %h, expected %h", response[55:48], tag));
    status    = int'(response[63:62]);
    read_data = response[31:0];
  endtask

  task automatic read_register(input int address, output logic [31:0] value, input int accept_edge = -1);
    int status;
    cfg_transfer(OPCODE_READ, address, 32'd0, status, value, accept_edge);
    if (status != STATUS_DONE)
      fail($sformatf("read of %h gave status %0d", address, status));
  endtask

  task automatic write_register(input int address, input logic [31:0] value, input int accept_edge = -1);
    int status;
    logic [31:0] unused;
    cfg_transfer(OPCODE_WRITE, address, value, status, unused, accept_edge);
    if (status != STATUS_DONE)
      fail($sformatf("write of %h to %h gave status %0d", value, address, status));
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
  endtask

  // Any write clears a counter; later events may add at most `slack`
  task automatic expect_cleared(input int address, input logic [31:0] data, input int slack, input string name);
    logic [31:0] value;
    write_register(address, data);
    read_register(address, value);
    if (value > slack)
      fail($sformatf("%s reads %0d after a write, expected at most %0d", name, value, slack));
  endtask

  task automatic expect_status(input int opcode, input int address, input logic [31:0] data, input int expected, input string name);
    int status;
    logic [31:0] value;
    cfg_transfer(opcode, address, data, status, value);
    if (status != expected)
      fail($sformatf("%s: opcode %0d at %h gave status %0d, expected %0d", name, opcode, address, status, expected));
  endtask

  // Codeword and corrected totals of one link at one instant: the corrected
  // total is read on both sides and must not move.
  task automatic read_counts(input int link, output int codewords, output int corrected);
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [31:0] count;
    for (int attempt = 0; attempt < 6; attempt++) begin
      read_register(link_register(link, CORRECTED_TOTAL), first_read);
      read_register(link_register(link, CODEWORD_TOTAL), count);
      read_register(link_register(link, CORRECTED_TOTAL), second_read);
      if (first_read == second_read) begin
        codewords = int'(count);
        corrected = int'(first_read);
        return;
      end
    end
    fail($sformatf("link %0d totals never settled", link));
    codewords = -1;
    corrected = -1;
  endtask

  // Start of the run of `count` decoded codewords whose corrected counts sum
  // to `corrected`, searched from `first` to `last`; -1 when none fits.
  function automatic int find_run(int link, int count, int corrected, int first, int last);
    int sum;
    for (int start = first; start <= last; start++) begin
      if (start < 0 || start + count > HISTORY_FRAMES * FRAME_CODEWORDS)
        continue;
      sum = 0;
      for (int n = start; n < start + count; n++)
        sum += history_corrected[link][n];
      if (sum == corrected)
        return start;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Sequencing
  // ===========================================================================
  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge phy_word_clk);
  endtask

  function automatic real link_period();
    return rate_sel ? fab_hi_period : fab_lo_period;
  endfunction

  task automatic wait_stream(int lane, int position);
    while (stream_position[lane] < position)
      @(posedge phy_word_clk);
  endtask

  // Waits up to `cycles` link clock periods for a frame start that carries
  // every lane
  task automatic wait_all_lanes(int cycles, string what);
    real start;
    real limit;
    int  seen;
    start = $realtime;
    limit = cycles * link_period();
    seen  = full_markers;
    while (full_markers == seen && $realtime - start < limit)
      @(posedge core_check);
    if (full_markers == seen)
      fail($sformatf("%s: not every lane in the bundle after %0.0f ns (active %b%b%b%b)", what, limit,
                     lane_active[3], lane_active[2], lane_active[1], lane_active[0]));
  endtask

  task automatic set_valid(int lane, logic value);
    @(posedge phy_word_clk);
    #(DRIVE_DELAY);
    phy_rx_valid[lane] = value;
  endtask

  // rst_core_n moves a fraction of a period after a drive point, so never
  // on a clk_core edge.
  task automatic core_reset_level(logic level, real fraction);
    @(posedge core_drive);
    #(fraction * (core_period - 2 * DRIVE_DELAY));
    rst_core_n = level;
  endtask

  task automatic power_up();
    rst_core_n       = 1'b0;
    rst_link_n       = 1'b0;
    phy_rx_valid     = 4'b1111;
    phy_rx_data      = '0;
    bundle_out_ready = 1'b0;
    cfg_req_valid    = 1'b0;
    cfg_req_data     = '0;
    cfg_rsp_ready    = 1'b1;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;

    // judge nothing until the reset has acted
    wait_drive(6);
    checks_on = 1;
    #(23.41 * fab_hi_period);
    rst_link_n = 1'b1;
    wait_drive(12);
    core_reset_level(1'b1, 0.43);
    while (core_in_reset)
      @(posedge core_drive);
    #(30.0 * fab_hi_period);
    pulse_watch = 1;
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================
  task automatic run_workload();
    int   first_marker;
    real  gbps;
    real  span;
    real  bits;

    plan             = PLAN_LIGHT;
    plan_first_frame = 2;
    plan_last_frame  = 5;
    set_skews(0, 3, 7, 12);
    ready_mode = READY_ALWAYS;
    power_up();
    wait_all_lanes(6000, "workload");
    // The power window opens here, with every lane in the bundle.
    $display("FIGURE traffic_start_ns %0.3f", $realtime);

    // payload over four whole frames once every lane is in
    first_marker = -1;
    while (first_marker < 0) begin
      foreach (marker_lanes[i])
        if (first_marker < 0 && marker_lanes[i] == LINKS)
          first_marker = i;
      if (first_marker < 0)
        @(posedge core_check);
    end
    while (marker_time.size() < first_marker + 5)
      @(posedge core_check);
    bits = 0.0;
    for (int i = first_marker; i < first_marker + 4; i++) begin
      if (marker_lanes[i] != LINKS)
        fail("a lane left the bundle during the workload");
      bits += real'(marker_lanes[i]) * real'(FRAME_BITS);
    end
    span = marker_time[first_marker + 4] - marker_time[first_marker];
    gbps = bits / span;

    // counters once the frames with errors are decoded
    wait_stream(3, 6 * FRAME_CYCLES + 600);
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_register(k, CORRECTED_TOTAL), total_corrected[k], 32'hFFFF_FFFF, $sformatf("link %0d CORRECTED_TOTAL", k));
      expect_register(link_register(k, UNCORRECTABLE_TOTAL), 0, 32'hFFFF_FFFF, $sformatf("link %0d UNCORRECTABLE_TOTAL", k));
      expect_register(link_register(k, LINK_STATUS), 32'h11 | (k << 16), 32'h03FF_001F, $sformatf("link %0d LINK_STATUS", k));
    end
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "BUNDLE_STATUS");
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0, 32'hFFFF_FFFF, "DESKEW_FLAGS");

    // one frame later every link has decoded exactly 16 more codewords
    frame_difference_check(0, LINKS - 1, "workload");

    for (int k = 0; k < LINKS; k++)
      if (frames_checked[k] < 5)
        fail($sformatf("lane %0d: only %0d whole frames checked", k, frames_checked[k]));
    for (int k = 0; k < LINKS; k++)
      if (leaves_at_start[k] + leaves_midframe[k] != 0)
        fail($sformatf("lane %0d left the bundle", k));

    note($sformatf("%0d words checked, %0d corrected symbols on link 0", words_checked, total_corrected[0]));
    $display("FIGURE payload_gbps %0.2f", gbps);
    // The power window closes here, before the scan-mode check and its reset.
    $display("FIGURE traffic_end_ns %0.3f", $realtime);

    scan_mode_check();
  endtask

  // ===========================================================================
  // Scan mode
  // ===========================================================================
  // scan_clk then clocks both domains and both synchronized resets are held
  // inactive. The checks on clk_core stop and the bundle stalls until
  // scan_mode is 0 again, while the checks below follow scan_clk. The locked
  // links must carry on with the same frames.
  bit scan_watch      = 0;
  int scan_link_edges = 0;

  always @(posedge phy_word_clk) begin
    if (scan_watch) begin
      scan_link_edges++;
      if ($realtime != scan_rise_time)
        fail($sformatf("phy_word_clk rose %0.3f ns away from scan_clk in scan mode", $realtime - scan_rise_time));
    end
  end

  always @(cfg_req_ready or cfg_rsp_valid or bundle_out_valid or link_mask) begin
    if (scan_watch && $realtime != scan_rise_time)
      fail($sformatf("a core-side output changed %0.3f ns after the scan_clk edge in scan mode", $realtime - scan_rise_time));
  end

  // resets held off
  always @(posedge scan_clk) begin
    if (scan_watch) begin
      #(2 * DRIVE_DELAY);
      if (link_mask !== 4'b0000)
        fail($sformatf("link_mask = %b in scan mode", link_mask));
    end
  end

  // one read clocked by scan_clk
  task automatic scan_read(input int address, input logic [31:0] expected, input string what);
    logic [7:0] tag;

    tag = 8'(cfg_tag);
    cfg_tag++;
    @(posedge scan_clk);
    #(DRIVE_DELAY);
    cfg_req_data  = {2'(OPCODE_READ), 6'd0, tag, 16'(address), 32'd0};
    cfg_req_valid = 1'b1;
    #(DRIVE_DELAY);
    if (cfg_req_ready !== 1'b1 || cfg_rsp_valid !== 1'b0)
      fail($sformatf("%s: cfg_req_ready/cfg_rsp_valid = %b%b before the request", what, cfg_req_ready, cfg_rsp_valid));

    @(posedge scan_clk);
    #(DRIVE_DELAY);
    cfg_req_valid = 1'b0;
    #(DRIVE_DELAY);
    if (cfg_req_ready !== 1'b0 || cfg_rsp_valid !== 1'b0)
      fail($sformatf("%s: cfg_req_ready/cfg_rsp_valid = %b%b in the execute cycle", what, cfg_req_ready, cfg_rsp_valid));

    @(posedge scan_clk);
    #(2 * DRIVE_DELAY);
    if (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== {2'(STATUS_DONE), 6'd0, tag, 16'(address), expected})
      fail($sformatf("%s: response %h valid %b, expected data %h", what, cfg_rsp_data, cfg_rsp_valid, expected));

    @(posedge scan_clk);
    #(2 * DRIVE_DELAY);
    if (cfg_rsp_valid !== 1'b0 || cfg_req_ready !== 1'b1)
      fail($sformatf("%s: cfg_req_ready/cfg_rsp_valid = %b%b after the response", what, cfg_req_ready, cfg_rsp_valid));
  endtask

  // The clock multiplexers switch 0.1 ns after a scan_clk fall, with
  // clk_fab_hi and clk_core low as well to avoid a glitch. A scan period
  // that is no whole number of their periods meets them at varying phases,
  // so the switch waits past their next fall where needed.
  task automatic wait_switch_point();
    @(negedge scan_clk);
    #(DRIVE_DELAY);
    while (clk_fab_hi !== 1'b0 || clk_core !== 1'b0) begin
      @(negedge clk_fab_hi or negedge clk_core);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic scan_mode_check();
    logic [31:0] control;

    // window 11 marks the core's own state
    control = 32'h0000_0BF0;
    write_register(ADDRESS_CONTROL, control);
    ready_mode = READY_LOW;
    wait_drive(4);
    checks_on   = 0;
    pulse_watch = 0;

    wait_switch_point();
    scan_mode       = 1'b1;
    scan_link_edges = 0;
    scan_watch      = 1;

    // link reset
    repeat (3) @(posedge scan_clk);
    #(scan_period / 4);
    rst_link_n = 1'b0;
    repeat (3) @(posedge scan_clk);
    scan_read(link_register(0, LINK_STATUS), 32'h0000_0011, "link 0 LINK_STATUS in a link reset in scan mode");
    #(scan_period / 4);
    rst_link_n = 1'b1;

    // core reset, released three scan_clk edges before scan_mode falls so
    // that its synchronizer is high again by then
    repeat (3) @(posedge scan_clk);
    #(scan_period / 4);
    rst_core_n = 1'b0;
    repeat (3) @(posedge scan_clk);
    scan_read(ADDRESS_CONTROL, control, "CONTROL in a core reset in scan mode");
    scan_read(link_register(3, LINK_STATUS), 32'h0003_0011, "link 3 LINK_STATUS in a core reset in scan mode");
    #(scan_period / 4);
    rst_core_n = 1'b1;
    repeat (4) @(posedge scan_clk);
    scan_watch = 0;
    if (scan_link_edges < 20)
      fail($sformatf("phy_word_clk rose %0d times in scan mode", scan_link_edges));
    wait_switch_point();
    scan_mode = 1'b0;

    link_last_change = -1.0;
    pulse_watch      = 1;
    wait_drive(4);
    checks_on  = 1;
    ready_mode = READY_ALWAYS;
    expect_register(ADDRESS_CONTROL, control, 32'hFFFF_FFFF, "CONTROL after a core reset in scan mode");
    write_register(ADDRESS_CONTROL, CONTROL_RESET);

    wait_link(2 * FRAME_CYCLES);
    if (link_mask !== 4'b0000)
      fail($sformatf("link_mask = %b after a link reset in scan mode", link_mask));
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_register(k, LINK_STATUS), 32'h11 | (k << 16), 32'h03FF_001F,
                      $sformatf("link %0d LINK_STATUS after a link reset in scan mode", k));
      if (leaves_at_start[k] + leaves_midframe[k] != 0)
        fail($sformatf("lane %0d left the bundle at a link reset in scan mode", k));
      if (frames_checked[k] < 7)
        fail($sformatf("lane %0d: only %0d whole frames checked after scan mode", k, frames_checked[k]));
    end
  endtask

  // ===========================================================================
  // Run: errors
  // ===========================================================================
  task automatic run_errors();
    plan             = PLAN_MIXED;
    plan_first_frame = 2;
    plan_last_frame  = 5;
    cluster_frame    = 6;
    set_skews(0, 5, 9, 2);
    ready_mode        = READY_RANDOM;
    ready_low_percent = 5;
    power_up();
    wait_all_lanes(6000, "errors");

    wait_stream(3, 7 * FRAME_CYCLES + 700);
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_register(k, UNCORRECTABLE_TOTAL), total_uncorrectable[k], 32'hFFFF_FFFF,
                      $sformatf("link %0d UNCORRECTABLE_TOTAL", k));
      expect_register(link_register(k, CORRECTED_TOTAL), total_corrected[k], 32'hFFFF_FFFF,
                      $sformatf("link %0d CORRECTED_TOTAL", k));
      if (reduced_generator_codewords[k] < 3 || beyond_seven_codewords[k] < 10)
        fail($sformatf("link %0d: too few uncorrectable cases sent", k));
      note($sformatf("link %0d: %0d uncorrectable (%0d beyond seven errors, %0d reduced generator), %0d corrected symbols",
                     k, total_uncorrectable[k], beyond_seven_codewords[k], reduced_generator_codewords[k],
                     total_corrected[k]));
    end
    for (int k = 0; k < LINKS; k++) begin
      if (frames_checked[k] < 5)
        fail($sformatf("lane %0d: only %0d whole frames checked", k, frames_checked[k]));
      if (leaves_at_start[k] + leaves_midframe[k] != 0)
        fail($sformatf("lane %0d left the bundle", k));
    end

    // later frames are clean, so the cleared totals stay at zero
    for (int k = 0; k < LINKS; k++) begin
      expect_cleared(link_register(k, UNCORRECTABLE_TOTAL), 32'hFFFF_FFFF, 0, $sformatf("link %0d UNCORRECTABLE_TOTAL", k));
      expect_cleared(link_register(k, CORRECTED_TOTAL), 32'h0000_0000, 0, $sformatf("link %0d CORRECTED_TOTAL", k));
      expect_cleared(link_register(k, CODEWORD_TOTAL), 32'h8000_0001, 1, $sformatf("link %0d CODEWORD_TOTAL", k));
    end
  endtask

  // ===========================================================================
  // Run: skew
  // ===========================================================================
  task automatic run_skew();
    int start_frames;

    plan = PLAN_NONE;

    // relative skew 0, 200, 70 and 140 cycles
    set_skews(35, 235, 105, 175);
    ready_mode = READY_FRAME_BURSTS;
    power_up();
    wait_all_lanes(8000, "skew");

    // three frames under backpressure with every lane in
    start_frames = frames_checked[1];
    while (frames_checked[1] < start_frames + 3)
      @(posedge core_check);
    for (int k = 0; k < LINKS; k++)
      if (leaves_at_start[k] + leaves_midframe[k] != 0)
        fail($sformatf("lane %0d dropped within 200 cycles of skew", k));
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0, 32'hFFFF_FFFF, "DESKEW_FLAGS at 200 cycles of skew");
    for (int k = 0; k < LINKS; k++)
      expect_register(link_register(k, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, $sformatf("link %0d DESKEW_EVENTS", k));
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "BUNDLE_STATUS");
    note($sformatf("%0d ready bursts, no lane dropped at 200 cycles of skew", bursts_made));

    // Lane 0 drops out and comes back 35 cycles earlier. Once it rejoins,
    // lane 1 trails it by 235 cycles and must be found late.
    ready_mode = READY_ALWAYS;
    wait_stream(0, (lane_frame[0] + 1) * FRAME_CYCLES + 800);
    allow_leave[0] = 1;
    set_valid(0, 1'b0);
    wait_link(100);
    stream_position[0] += 35;
    wait_link(100);
    set_valid(0, 1'b1);

    begin
      real start;
      start = $realtime;
      while ((leaves_at_start[1] == 0 || !lane_active[0]) && $realtime - start < 6 * FRAME_CYCLES * link_period())
        @(posedge core_check);
    end
    if (leaves_at_start[1] != 1)
      fail("lane 1 at 235 cycles of skew did not leave at a frame start");
    if (!lane_active[0] || !lane_active[2] || !lane_active[3])
      fail("lanes 0, 2 and 3 do not form the bundle after the late lane left");
    wait_link(FRAME_CYCLES + 400);
    if (lane_active[1])
      fail("late lane 1 came back");
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0102, 32'hFFFF_FFFF, "DESKEW_FLAGS after the late lane");
    expect_register(link_register(1, DESKEW_EVENTS), 32'h0000_0001, 32'hFFFF_FFFF, "link 1 DESKEW_EVENTS");
    expect_register(link_register(0, DESKEW_EVENTS), 32'h0001_0000, 32'hFFFF_FFFF, "link 0 DESKEW_EVENTS");
    expect_register(link_register(2, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, "link 2 DESKEW_EVENTS");
    expect_register(link_register(3, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, "link 3 DESKEW_EVENTS");
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_00FD, 32'hFFFF_FFFF, "BUNDLE_STATUS after the late lane");
    for (int k = 0; k < LINKS; k++)
      if (k != 1 && leaves_at_start[k] != 0)
        fail($sformatf("lane %0d left at a frame start", k));
    expect_cleared(link_register(0, DESKEW_EVENTS), 32'h0, 0, "link 0 DESKEW_EVENTS");
    expect_cleared(link_register(1, DESKEW_EVENTS), 32'h0, 0, "link 1 DESKEW_EVENTS");
    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0102);
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0, 32'hFFFF_FFFF, "DESKEW_FLAGS after clearing");
  endtask

  // ===========================================================================
  // Run: rate_switch
  // ===========================================================================
  bit switches_done = 0;

  task automatic run_rate_switch();
    real settle;
    real start;

    plan             = PLAN_LIGHT;
    plan_first_frame = 1;
    plan_last_frame  = 1000;
    set_skews(0, 200, 50, 120);
    ready_mode = READY_ALWAYS;
    rate_sel   = 1'b1;
    power_up();
    wait_all_lanes(8000, "rate_switch");
    wait_link(300);

    // every link keeps its lock through the switches
    fork
      begin
        while (!switches_done) begin
          @(posedge core_check);
          if (link_mask !== 4'b0000) begin
            fail($sformatf("link_mask = %b during rate switches", link_mask));
            break;
          end
        end
      end
    join_none

    for (int i = 0; i < 20; i++) begin
      // change at an arbitrary instant within one clk_fab_lo period
      #(0.005 * fab_lo_period * between(STREAM_TEST, 1, 199));
      switch_old_period    = rate_sel ? fab_hi_period : fab_lo_period;
      switch_new_period    = rate_sel ? fab_lo_period : fab_hi_period;
      switch_new_source    = rate_sel ? 0 : 1;
      switch_last_old_edge = link_edge_time;
      switch_waiting       = 1;
      rate_sel             = !rate_sel;

      start = $realtime;
      while ((switch_waiting || resume_waiting) && $realtime - start < 2000.0 * switch_new_period)
        @(posedge core_check);
      if (switch_waiting || resume_waiting) begin
        fail($sformatf("switch %0d: no resume at the new rate", i + 1));
        switch_waiting = 0;
        resume_waiting = 0;
      end else begin
        note($sformatf("switch %0d to %0g ns link clock: resume after %0d link cycles", i + 1, switch_new_period, resume_last));
      end

      // rate_sel holds at least 20 cycles of the slower clock
      settle = 20.0 * fab_lo_period + switch_new_period * between(STREAM_TEST, 10, 120);
      #(settle);
    end
    wait_link(600);
    switches_done = 1;

    for (int k = 0; k < LINKS; k++) begin
      if (leaves_at_start[k] + leaves_midframe[k] != 0)
        fail($sformatf("lane %0d left the bundle during rate switches", k));
      if (frames_checked[k] < 4)
        fail($sformatf("lane %0d: only %0d whole frames checked", k, frames_checked[k]));
    end
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0, 32'hFFFF_FFFF, "DESKEW_FLAGS after rate switches");
    for (int k = 0; k < LINKS; k++)
      expect_register(link_register(k, LINK_STATUS), 32'h11 | (k << 16), 32'h03FF_001F, $sformatf("link %0d LINK_STATUS", k));
    if (resume_worst > 416)
      fail($sformatf("resume after a rate switch took %0d link cycles, limit 416", resume_worst));
    note($sformatf("longest link clock pause at a switch %0.3f ns", switch_gap_worst));
    $display("FIGURE rate_switch_resume_cycles %0d", resume_worst);
    $display("FIGURE link_pulse_min_ps %0d", int'(link_pulse_min * 1000.0 + 0.5));
  endtask

  // ===========================================================================
  // Run: low_rate
  // ===========================================================================
  task automatic run_low_rate();
    plan             = PLAN_LIGHT;
    plan_first_frame = 2;
    plan_last_frame  = 3;
    set_skews(0, 40, 80, 120);
    ready_mode        = READY_RANDOM;
    ready_low_percent = 10;
    rate_sel          = 1'b0;
    power_up();
    wait_all_lanes(6000, "low_rate");

    wait_stream(3, 5 * FRAME_CYCLES + 600);
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_register(k, CORRECTED_TOTAL), total_corrected[k], 32'hFFFF_FFFF, $sformatf("link %0d CORRECTED_TOTAL", k));
      expect_register(link_register(k, UNCORRECTABLE_TOTAL), 0, 32'hFFFF_FFFF, $sformatf("link %0d UNCORRECTABLE_TOTAL", k));
      expect_register(link_register(k, LINK_STATUS), 32'h11 | (k << 16), 32'h03FF_001F, $sformatf("link %0d LINK_STATUS", k));
    end
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "BUNDLE_STATUS");
    for (int k = 0; k < LINKS; k++) begin
      if (frames_checked[k] < 3)
        fail($sformatf("lane %0d: only %0d whole frames checked", k, frames_checked[k]));
      if (leaves_at_start[k] + leaves_midframe[k] != 0)
        fail($sformatf("lane %0d left the bundle", k));
    end
    if (link_pulse_min < 0.475 * fab_lo_period)
      fail($sformatf("phy_word_clk phase of %0.0f ps at low rate", link_pulse_min * 1000.0));
  endtask

  // ===========================================================================
  // Run: link_reset
  // ===========================================================================
  int link_reset_edges = 0;

  // link_mask follows a link reset within four clk_core edges and holds
  always @(posedge core_check) begin
    if (!checks_on || rst_link_n === 1'b1) begin
      link_reset_edges = 0;
    end else begin
      link_reset_edges++;
      if (link_reset_edges >= 4 && link_mask !== 4'b1111)
        fail($sformatf("link_mask = %b %0d clk_core edges into a link reset", link_mask, link_reset_edges));
    end
  end

  task automatic link_reset_pulse(real offset, int cycles, real release_offset);
    @(posedge phy_word_clk);
    #(offset);
    rst_link_n = 1'b0;
    wait_link(cycles);
    #(release_offset);
    rst_link_n = 1'b1;
  endtask

  task automatic run_link_reset();
    int          codewords_a [LINKS];
    int          corrected_a [LINKS];
    int          codewords_b [LINKS];
    int          corrected_b [LINKS];
    int          codewords_c [LINKS];
    int          corrected_c [LINKS];
    int          codewords_d [LINKS];
    int          corrected_d [LINKS];
    int          first_run [LINKS];
    int          last_full [LINKS];
    int          restart;
    int          status;
    logic [31:0] value;
    int          release_edge;

    plan             = PLAN_SEQUENCE;
    plan_first_frame = 1;
    set_skews(0, 9, 4, 13);
    ready_mode        = READY_RANDOM;
    ready_low_percent = 3;
    power_up();
    wait_all_lanes(6000, "link_reset");

    // totals before the reset
    wait_stream(0, 3 * FRAME_CYCLES + 500);
    for (int k = 0; k < LINKS; k++) begin
      read_counts(k, codewords_a[k], corrected_a[k]);
      first_run[k] = find_run(k, codewords_a[k], corrected_a[k], 0, 3 * FRAME_CODEWORDS);
      if (first_run[k] < 0)
        fail($sformatf("link %0d totals %0d/%0d match no run of decoded codewords", k, codewords_a[k], corrected_a[k]));
    end

    // short resets at chosen phases of phy_word_clk
    for (int k = 0; k < LINKS; k++)
      allow_leave[k] = 1;
    for (int k = 0; k < LINKS; k++)
      last_full[k] = (stream_position[k] - 1) / CODEWORD_CYCLES - 1;
    link_reset_pulse(fab_hi_period - 0.005, 3, 0.37 * fab_hi_period);
    wait_link(9);
    link_reset_pulse(0.003, 4, fab_hi_period - 0.004);
    wait_link(7);
    link_reset_pulse(0.5 * fab_hi_period, 3, 0.5 * fab_hi_period);
    wait_link(5);
    link_reset_pulse((0.5 + 0.001 * between(STREAM_TEST, 1, 490)) * fab_hi_period, 3, 0.2 * fab_hi_period);
    wait_link(6);

    // long reset
    reset_link_edges = 0;
    @(posedge phy_word_clk);
    #(fab_hi_period - 0.002);
    rst_link_n = 1'b0;
    wait_drive(20);
    for (int k = 0; k < LINKS; k++)
      expect_register(link_register(k, LINK_STATUS), 32'h2, 32'h0000_001F, $sformatf("link %0d LINK_STATUS in link reset", k));
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_0F00, 32'h0000_0FFF, "BUNDLE_STATUS in link reset");
    for (int k = 0; k < LINKS; k++) begin
      read_counts(k, codewords_b[k], corrected_b[k]);
      if (codewords_b[k] < codewords_a[k] || first_run[k] + codewords_b[k] - 1 > last_full[k] + 1 ||
          find_run(k, codewords_b[k], corrected_b[k], first_run[k], first_run[k]) != first_run[k])
        fail($sformatf("link %0d totals %0d/%0d in reset do not continue %0d/%0d from codeword %0d",
                       k, codewords_b[k], corrected_b[k], codewords_a[k], corrected_a[k], first_run[k]));
    end
    ready_mode = READY_ALWAYS;
    wait_drive(300);
    if (reset_link_edges < 250.0 * core_period / fab_hi_period)
      fail($sformatf("phy_word_clk gave %0d rising edges in a link reset of over 320 clk_core cycles", reset_link_edges));

    // release, with an access and ready output in the first clk_core cycle
    @(posedge core_drive);
    rst_link_n   = 1'b1;
    release_edge = core_edges + 1;
    cfg_transfer(OPCODE_READ, link_register(2, LINK_STATUS), 32'd0, status, value, release_edge);
    if (status != STATUS_DONE || value[0] != 1'b0)
      fail($sformatf("LINK_STATUS read in the first cycle after the link reset: status %0d value %h", status, value));
    restart = stream_position[0] / CODEWORD_CYCLES;

    for (int k = 0; k < LINKS; k++) begin
      read_counts(k, codewords_c[k], corrected_c[k]);
      if (codewords_c[k] != codewords_b[k] || corrected_c[k] != corrected_b[k])
        fail($sformatf("link %0d counted %0d codewords and %0d symbols across the link reset", k,
                       codewords_c[k] - codewords_b[k], corrected_c[k] - corrected_b[k]));
    end
    if (link_mask !== 4'b1111)
      fail($sformatf("link_mask = %b before the links relock", link_mask));

    for (int k = 0; k < LINKS; k++)
      allow_leave[k] = 0;
    wait_all_lanes(5 * FRAME_CYCLES, "link_reset rejoin");
    wait_link(FRAME_CYCLES);
    if (link_mask !== 4'b0000)
      fail($sformatf("link_mask = %b after relock", link_mask));
    for (int k = 0; k < LINKS; k++) begin
      read_counts(k, codewords_d[k], corrected_d[k]);
      if (find_run(k, codewords_d[k] - codewords_c[k], corrected_d[k] - corrected_c[k], restart, restart + 4 * FRAME_CODEWORDS) < 0)
        fail($sformatf("link %0d totals after relock (%0d codewords, %0d symbols) match no run of decoded codewords",
                       k, codewords_d[k] - codewords_c[k], corrected_d[k] - corrected_c[k]));
      expect_register(link_register(k, UNCORRECTABLE_TOTAL), 0, 32'hFFFF_FFFF, $sformatf("link %0d UNCORRECTABLE_TOTAL", k));
      expect_register(link_register(k, DESKEW_EVENTS), 32'h0001_0000, 32'hFFFF_FFFF, $sformatf("link %0d DESKEW_EVENTS", k));
      expect_register(link_register(k, LINK_STATUS), 32'h11 | (k << 16), 32'h03FF_001F, $sformatf("link %0d LINK_STATUS", k));
    end
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0F00, 32'hFFFF_FFFF, "DESKEW_FLAGS after the link reset");
    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0500);
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0A00, 32'hFFFF_FFFF, "DESKEW_FLAGS after clearing left on links 0 and 2");
    for (int k = 0; k < LINKS; k++)
      expect_cleared(link_register(k, DESKEW_EVENTS), 32'h0, 0, $sformatf("link %0d DESKEW_EVENTS", k));
    note($sformatf("shortest phy_word_clk phase in link reset %0.0f ps", reset_pulse_min * 1000.0));
  endtask

  // ===========================================================================
  // Frame-time counter check
  // ===========================================================================
  // Each link decodes exactly 16 codewords in one frame time. The two reads of
  // one link are planned one frame apart to the edge.
  task automatic frame_difference_check(input int first_link, input int last_link, input string what);
    int          first [LINKS];
    real         frame_edges;
    real         nearest;
    bit          whole_frame;
    int          edges;
    int          base;
    int          difference;
    logic [31:0] value;

    // The count is exact when one frame time is a whole number of clk_core
    // periods, and may be one off otherwise.
    frame_edges = real'(FRAME_CYCLES) * link_period() / core_period;
    nearest     = $floor(frame_edges + 0.5);
    whole_frame = frame_edges > nearest - 1.0e-6 && frame_edges < nearest + 1.0e-6;
    edges       = int'(frame_edges + 0.5);
    base        = core_edges + 4;
    for (int k = first_link; k <= last_link; k++) begin
      read_register(link_register(k, CODEWORD_TOTAL), value, base + 4 * (k - first_link));
      first[k] = int'(value);
    end
    for (int k = first_link; k <= last_link; k++) begin
      read_register(link_register(k, CODEWORD_TOTAL), value, base + edges + 4 * (k - first_link));
      difference = int'(value) - first[k];
      if (whole_frame ? difference != FRAME_CODEWORDS : (difference < FRAME_CODEWORDS - 1 || difference > FRAME_CODEWORDS + 1))
        fail($sformatf("%s: link %0d counted %0d codewords in one frame time", what, k, difference));
    end
  endtask

  // ===========================================================================
  // Run: core_reset
  // ===========================================================================
  // Every lane starts frame f at stream position 1664 f, and the start reaches
  // its buffer a few hundred cycles later, so after a release in mid-frame
  // the next frame start belongs to the frame after the current one.
  function automatic int next_frame_after_release();
    return stream_position[0] / FRAME_CYCLES + 1;
  endfunction

  task automatic core_reset_checks(string what);
    int codewords;
    int corrected;
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, $sformatf("%s: CONTROL", what));
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_register(k, THRESHOLD_CORRECTED), 32'h0000_FFFF, 32'hFFFF_FFFF, $sformatf("%s: link %0d THRESHOLD_CORRECTED", what, k));
      expect_register(link_register(k, THRESHOLD_UNCORRECTABLE), 32'h0000_FFFF, 32'hFFFF_FFFF, $sformatf("%s: link %0d THRESHOLD_UNCORRECTABLE", what, k));
      expect_register(link_register(k, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, $sformatf("%s: link %0d DESKEW_EVENTS", what, k));
      read_counts(k, codewords, corrected);
      if (codewords > 8)
        fail($sformatf("%s: link %0d CODEWORD_TOTAL %0d soon after the core reset", what, k, codewords));
    end
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: DESKEW_FLAGS", what));
  endtask

  // Request presented at the next drive point and held until accepted
  task automatic cfg_transfer_no_wait(input int opcode, input int address, input logic [31:0] data, output int accepted_edge);
    logic [7:0] tag;
    int waited;
    tag = 8'(cfg_tag);
    cfg_tag++;
    @(posedge core_drive);
    cfg_req_data  = {2'(opcode), 6'd0, tag, 16'(address), data};
    cfg_req_valid = 1'b1;
    waited = 0;
    while (cfg_req_ready !== 1'b1 && waited < 200) begin
      @(posedge core_drive);
      waited++;
    end
    accepted_edge = core_edges + 1;
    if (cfg_req_ready !== 1'b1) begin
      fail($sformatf("request %h not accepted", cfg_req_data));
      accepted_edge = -1;
    end
    @(posedge core_drive);
    cfg_req_valid = 1'b0;
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [7:0]  held_tag;
    int          release_edge;
    bit          held_accepted;
    int          accepted_edge;
    int          codewords;
    int          corrected;
    int          waited;

    plan             = PLAN_SEQUENCE;
    plan_first_frame = 1;
    set_skews(0, 6, 11, 3);
    ready_mode        = READY_RANDOM;
    ready_low_percent = 3;
    power_up();
    wait_all_lanes(6000, "core_reset");

    // registers away from their reset values
    write_register(ADDRESS_CONTROL, 32'h0000_0CF0);
    write_register(link_register(1, THRESHOLD_CORRECTED), 32'h0000_1234);
    write_register(link_register(2, THRESHOLD_UNCORRECTABLE), 32'h0000_0042);

    // ----- reset 1: a response waits and the next request is held
    wait_stream(0, 3 * FRAME_CYCLES + 700);
    @(posedge core_drive);
    cfg_rsp_ready = 1'b0;
    cfg_transfer_no_wait(OPCODE_READ, ADDRESS_ID, 32'd0, accepted_edge);
    wait_drive(3);
    if (cfg_rsp_valid !== 1'b1)
      fail("no response waiting before the core reset");
    held_tag      = 8'(cfg_tag);
    cfg_tag++;
    cfg_req_data  = {2'(OPCODE_READ), 6'd0, held_tag, 16'(ADDRESS_CONTROL), 32'd0};
    cfg_req_valid = 1'b1;
    wait_drive(3);
    if (cfg_req_ready !== 1'b0)
      fail("request accepted while a response waits");

    // reset between edges; the waiting response may still go on the edge
    // before the core is in reset, the held request may not
    core_reset_level(1'b0, 0.35);
    @(posedge core_drive);
    cfg_rsp_ready = 1'b1;
    held_accepted = 0;
    repeat (40) begin
      if (cfg_req_ready === 1'b1 && cfg_req_valid)
        held_accepted = 1;
      @(posedge core_drive);
      if (held_accepted)
        cfg_req_valid = 1'b0;
    end
    if (held_accepted)
      fail("held request accepted while the core went into reset");
    response_queue.delete();

    core_reset_level(1'b1, 0.6);
    release_edge      = core_edges + 3;
    expect_join_frame = next_frame_after_release();
    if (!held_accepted) begin
      while (core_edges < release_edge - 1)
        @(posedge core_drive);
      if (cfg_req_ready !== 1'b1)
        fail($sformatf("cfg_req_ready low for the first edge %0d after the core reset", release_edge));
      @(posedge core_drive);
      cfg_req_valid = 1'b0;
      waited = 0;
      while (response_queue.size() == 0 && waited < 20) begin
        @(posedge core_drive);
        waited++;
      end
      if (response_queue.size() == 0) begin
        fail("no response to the request held through the core reset");
      end else begin
        if (response_queue[0][55:48] != held_tag || response_queue[0][63:62] != 2'd0 || response_queue[0][31:0] != CONTROL_RESET)
          fail($sformatf("held request answered %h, expected the CONTROL reset value", response_queue[0]));
        void'(response_queue.pop_front());
      end
    end else begin
      read_register(ADDRESS_CONTROL, value, release_edge);
    end
    core_reset_checks("after core reset 1");
    wait_all_lanes(3 * FRAME_CYCLES, "core_reset rejoin 1");

    // ----- reset 2: a request goes in on the edge after rst_core_n falls;
    // the core is not yet in reset there, and the request is never answered
    wait_stream(0, 5 * FRAME_CYCLES + 700);
    write_register(ADDRESS_CONTROL, 32'h0000_0CF0);
    @(posedge core_drive);
    held_tag      = 8'(cfg_tag);
    cfg_tag++;
    cfg_req_data  = {2'(OPCODE_WRITE), 6'd0, held_tag, 16'(link_register(0, THRESHOLD_CORRECTED)), 32'h0000_0077};
    cfg_req_valid = 1'b1;
    if (cfg_req_ready !== 1'b1)
      fail("cfg_req_ready low with nothing in hand");
    #(0.4 * (core_period - 2 * DRIVE_DELAY));
    rst_core_n = 1'b0;
    @(posedge core_drive);
    cfg_req_valid = 1'b0;
    wait_drive(30);
    core_reset_level(1'b1, 0.2);
    release_edge      = core_edges + 3;
    expect_join_frame = next_frame_after_release();
    read_register(link_register(0, THRESHOLD_CORRECTED), value, release_edge);
    if (value != 32'h0000_FFFF)
      fail($sformatf("THRESHOLD_CORRECTED reads %h after the core reset", value));
    core_reset_checks("after core reset 2");
    wait_all_lanes(3 * FRAME_CYCLES, "core_reset rejoin 2");

    // totals restart at the release and count each codeword once
    wait_link(FRAME_CYCLES);
    for (int k = 0; k < LINKS; k++) begin
      read_counts(k, codewords, corrected);
      if (codewords < FRAME_CODEWORDS ||
          find_run(k, codewords, corrected, stream_position[k] / CODEWORD_CYCLES - codewords - 6,
                   stream_position[k] / CODEWORD_CYCLES - codewords + 1) < 0)
        fail($sformatf("link %0d totals %0d/%0d after the core reset match no run of decoded codewords", k, codewords, corrected));
    end
    for (int k = 0; k < LINKS; k++)
      if (lane_joins[k] != 3)
        fail($sformatf("lane %0d joined %0d times, expected 3", k, lane_joins[k]));
  endtask

  // ===========================================================================
  // Run: registers
  // ===========================================================================
  typedef struct {
    int         edge_index;
    logic [3:0] value;
  } mask_change_t;

  mask_change_t mask_changes [$];
  logic [3:0]   last_mask            = '0;
  logic [3:0]   mask_history [64]    = '{default: 0};
  int           pulse_rises [$];
  int           pulse_falls [$];
  int           expected_starts [$];
  int           expected_lengths [$];

  always @(posedge core_check) begin
    mask_history[(core_edges + 1) % 64] = link_mask;
    if (checks_on && !core_in_reset && link_mask !== last_mask) begin
      mask_changes.push_back('{core_edges, link_mask});
      last_mask = link_mask;
    end
  end

  // link_mask as presented to a given rising edge
  function automatic logic [3:0] link_mask_at(int edge_index);
    return mask_history[edge_index % 64];
  endfunction

  // First edge after after_edge at which link_mask[link] changed, -1 if none
  function automatic int mask_change_after(int link, int after_edge);
    logic level;
    level = 1'bx;
    foreach (mask_changes[i]) begin
      if (mask_changes[i].edge_index <= after_edge)
        level = mask_changes[i].value[link];
      else if (mask_changes[i].value[link] !== level)
        return mask_changes[i].edge_index;
    end
    return -1;
  endfunction

  task automatic wait_edge(int edge_index);
    while (core_edges < edge_index)
      @(posedge core_drive);
  endtask

  function automatic int next_period_edge(int reference, int margin);
    int result;
    result = reference;
    while (result < core_edges + margin)
      result += CODEWORD_CYCLES;
    return result;
  endfunction

  task automatic wait_mask(input int link, input logic level);
    real start;
    start = $realtime;
    while (link_mask[link] !== level && $realtime - start < 2.0 * FRAME_CYCLES * link_period())
      @(posedge core_check);
    if (link_mask[link] !== level)
      fail($sformatf("link_mask[%0d] never went to %b", link, level));
  endtask

  // Masked intervals of one link between two edges
  function automatic void mask_pulses(int link, int from_edge, int to_edge);
    logic level;
    pulse_rises.delete();
    pulse_falls.delete();
    level = 1'b0;
    foreach (mask_changes[i]) begin
      if (mask_changes[i].edge_index < from_edge || mask_changes[i].edge_index > to_edge)
        continue;
      if (mask_changes[i].value[link] && !level)
        pulse_rises.push_back(mask_changes[i].edge_index);
      if (!mask_changes[i].value[link] && level)
        pulse_falls.push_back(mask_changes[i].edge_index);
      level = mask_changes[i].value[link];
    end
  endfunction

  // Intervals given as start and length in one-codeword windows
  function automatic void expect_mask_pulses(int link, int from_edge, int to_edge, string what);
    mask_pulses(link, from_edge, to_edge);
    if (pulse_rises.size() != expected_starts.size() || pulse_falls.size() != expected_lengths.size()) begin
      fail($sformatf("%s: %0d masked intervals, expected %0d", what, pulse_rises.size(), expected_starts.size()));
      return;
    end
    for (int i = 0; i < expected_starts.size(); i++) begin
      if (pulse_falls[i] - pulse_rises[i] < CODEWORD_CYCLES * expected_lengths[i] - 3 ||
          pulse_falls[i] - pulse_rises[i] > CODEWORD_CYCLES * expected_lengths[i] + 3)
        fail($sformatf("%s: interval %0d lasts %0d cycles, expected %0d windows", what, i,
                       pulse_falls[i] - pulse_rises[i], expected_lengths[i]));
      if (pulse_rises[i] - pulse_rises[0] < CODEWORD_CYCLES * expected_starts[i] - 3 ||
          pulse_rises[i] - pulse_rises[0] > CODEWORD_CYCLES * expected_starts[i] + 3)
        fail($sformatf("%s: interval %0d starts %0d cycles after the first, expected %0d windows", what, i,
                       pulse_rises[i] - pulse_rises[0], expected_starts[i]));
    end
  endfunction

  // Edge of a counter increment, taken as the last edge at which a read
  // still returns the old value. Reads a few edges apart bracket it, and
  // pairs of reads in later periods narrow it to one edge.
  task automatic find_increment_edge(input int address, output int increment_edge);
    logic [31:0] value;
    logic [31:0] previous;
    int          previous_edge;
    int          execute_edge;
    int          low;
    int          high;
    int          probe;
    int          base;

    increment_edge = -1;
    read_register(address, previous);
    previous_edge = cfg_accept_edge + 1;
    low  = -1;
    high = -1;
    for (int i = 0; i < 45 && high < 0; i++) begin
      read_register(address, value);
      execute_edge = cfg_accept_edge + 1;
      if (value != previous) begin
        low  = previous_edge;
        high = execute_edge - 1;
      end
      previous      = value;
      previous_edge = execute_edge;
    end
    if (high < 0) begin
      fail($sformatf("counter %h never moved", address));
      return;
    end
    while (low < high) begin
      probe = low + 1;
      base  = probe;
      while (base - 4 < core_edges + 3)
        base += CODEWORD_CYCLES;
      read_register(address, previous, base - 4);
      read_register(address, value, base - 1);
      if (value == previous)
        low = probe;
      else
        high = probe - 1;
    end
    increment_edge = low;
  endtask

  // Clear one edge before, at and one edge after the increment, then read
  task automatic clear_collision(input int address, input int step, input string name, output int increment_edge);
    int          target;
    int          outcome [3];
    logic [31:0] value;

    find_increment_edge(address, increment_edge);
    if (increment_edge < 0)
      return;
    for (int d = -1; d <= 1; d++) begin
      target = next_period_edge(increment_edge, 12);
      write_register(address, 32'hFFFF_FFFF, target + d - 1);
      read_register(address, value, target + d + 2);
      outcome[d + 1] = int'(value);
    end
    if (outcome[0] != step || outcome[1] != step || outcome[2] != 0)
      fail($sformatf("%s cleared one edge before, at and after its increment reads %0d, %0d, %0d; expected %0d, %0d, 0",
                     name, outcome[0], outcome[1], outcome[2], step, step));
    else
      note($sformatf("%s increments at edge %0d; clears around it read %0d, %0d, %0d", name, increment_edge,
                     outcome[0], outcome[1], outcome[2]));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int          accept;
    string       outcome;
    int          health_edge;
    int          end_edge;
    int          reference;
    int          landed;
    int          first_edge;
    int          second_edge;
    int          taken_edge;
    int          target;
    int          window_end;
    int          increment_edge [2];
    int          frames;
    int          bad_addresses [10] = '{'h0002, 'h0006, 'h0010, 'h00FC, 'h0101, 'h0112, 'h0180, 'h0200, 'h1000, 'hFFFC};
    int          sum;
    real         start;

    plan          = PLAN_REGISTERS;
    health_frame  = 4;
    uniform_frame = 5;
    set_skews(0, 0, 23, 51);
    ready_mode = READY_ALWAYS;
    power_up();

    // ----- reset values
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL");
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_0F00, 32'hFFFF_FFFF, "BUNDLE_STATUS");
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0, 32'hFFFF_FFFF, "DESKEW_FLAGS");
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_register(k, LINK_STATUS), 32'h0, 32'hFC00_FFFF, $sformatf("link %0d LINK_STATUS", k));
      expect_register(link_register(k, THRESHOLD_CORRECTED), 32'h0000_FFFF, 32'hFFFF_FFFF, $sformatf("link %0d THRESHOLD_CORRECTED", k));
      expect_register(link_register(k, THRESHOLD_UNCORRECTABLE), 32'h0000_FFFF, 32'hFFFF_FFFF, $sformatf("link %0d THRESHOLD_UNCORRECTABLE", k));
      expect_register(link_register(k, WINDOW_COUNTS), 32'h0, 32'hFFFF_FFFF, $sformatf("link %0d WINDOW_COUNTS", k));
      expect_register(link_register(k, CORRECTED_TOTAL), 32'h0, 32'hFFFF_FFFF, $sformatf("link %0d CORRECTED_TOTAL", k));
      expect_register(link_register(k, UNCORRECTABLE_TOTAL), 32'h0, 32'hFFFF_FFFF, $sformatf("link %0d UNCORRECTABLE_TOTAL", k));
      expect_register(link_register(k, CODEWORD_TOTAL), 32'h0, 32'hFFFF_FFFF, $sformatf("link %0d CODEWORD_TOTAL", k));
      expect_register(link_register(k, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, $sformatf("link %0d DESKEW_EVENTS", k));
    end

    // ----- read/write fields and unused bits
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    read_register(ADDRESS_CONTROL, value);
    if (value != 32'h0000_0FFF && value != 32'h0000_0CFF)
      fail($sformatf("CONTROL reads %h after writing all ones", value));
    write_register(ADDRESS_CONTROL, 32'h1234_5A5A);
    expect_register(ADDRESS_CONTROL, 32'h0000_0A5A, 32'hFFFF_FFFF, "CONTROL after writing 12345A5A");
    write_register(ADDRESS_CONTROL, 32'h0000_04F0);
    expect_register(ADDRESS_CONTROL, 32'h0000_04F0, 32'hFFFF_FFFF, "CONTROL with a 16-codeword window");
    for (int k = 0; k < LINKS; k++) begin
      write_register(link_register(k, THRESHOLD_CORRECTED), 32'hFFFF_A5A5 ^ k);
      write_register(link_register(k, THRESHOLD_UNCORRECTABLE), 32'h8000_5A5A ^ (k << 4));
    end
    for (int k = 0; k < LINKS; k++) begin
      expect_register(link_register(k, THRESHOLD_CORRECTED), 32'h0000_A5A5 ^ k, 32'hFFFF_FFFF, $sformatf("link %0d THRESHOLD_CORRECTED", k));
      expect_register(link_register(k, THRESHOLD_UNCORRECTABLE), 32'h0000_5A5A ^ (k << 4), 32'hFFFF_FFFF, $sformatf("link %0d THRESHOLD_UNCORRECTABLE", k));
      write_register(link_register(k, THRESHOLD_CORRECTED), 32'h0000_FFFF);
      write_register(link_register(k, THRESHOLD_UNCORRECTABLE), 32'h0000_FFFF);
    end

    // ----- read-only writes are address errors and change nothing
    expect_status(OPCODE_WRITE, ADDRESS_ID, 32'hFFFF_FFFF, STATUS_ADDRESS_ERROR, "write to ID");
    expect_status(OPCODE_WRITE, ADDRESS_BUNDLE_STATUS, 32'hFFFF_FFFF, STATUS_ADDRESS_ERROR, "write to BUNDLE_STATUS");
    for (int k = 0; k < LINKS; k++) begin
      expect_status(OPCODE_WRITE, link_register(k, LINK_STATUS), 32'hFFFF_FFFF, STATUS_ADDRESS_ERROR, "write to LINK_STATUS");
      expect_status(OPCODE_WRITE, link_register(k, WINDOW_COUNTS), 32'hFFFF_FFFF, STATUS_ADDRESS_ERROR, "write to WINDOW_COUNTS");
    end
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_0F00, 32'hFFFF_FFFF, "BUNDLE_STATUS after a write");
    expect_register(link_register(2, WINDOW_COUNTS), 32'h0, 32'hFFFF_FFFF, "WINDOW_COUNTS after a write");

    // ----- address and opcode errors
    foreach (bad_addresses[i]) begin
      expect_status(OPCODE_READ, bad_addresses[i], 32'd0, STATUS_ADDRESS_ERROR, "read outside the map");
      expect_status(OPCODE_WRITE, bad_addresses[i], 32'h0000_0000, STATUS_ADDRESS_ERROR, "write outside the map");
    end
    expect_status(2, ADDRESS_ID, 32'd0, STATUS_OPCODE_ERROR, "opcode 2");
    expect_status(3, ADDRESS_CONTROL, 32'h0000_0001, STATUS_OPCODE_ERROR, "opcode 3");
    expect_status(2, link_register(1, CODEWORD_TOTAL), 32'h0, STATUS_OPCODE_ERROR, "opcode 2 on a counter");
    expect_register(ADDRESS_CONTROL, 32'h0000_04F0, 32'hFFFF_FFFF, "CONTROL after an opcode error");

    // ----- request while a response waits
    // The monitor checks cfg_req_ready low at every edge in between.
    cfg_busy = 1;
    @(posedge core_drive);
    cfg_rsp_ready = 1'b0;
    cfg_transfer_no_wait(OPCODE_READ, ADDRESS_ID, 32'd0, first_edge);
    taken_edge = -1;
    fork
      begin
        wait_drive(12);
        cfg_rsp_ready = 1'b1;
        taken_edge    = core_edges + 1;
      end
    join_none
    cfg_transfer_no_wait(OPCODE_READ, ADDRESS_CONTROL, 32'd0, second_edge);
    if (second_edge != taken_edge + 1)
      fail($sformatf("request accepted at edge %0d, response to edge %0d taken at edge %0d", second_edge, first_edge, taken_edge));
    wait_drive(6);
    if (response_queue.size() != 2)
      fail($sformatf("%0d responses after backpressure, expected 2", response_queue.size()));
    else if (response_queue[0][31:0] != ID_VALUE || response_queue[1][31:0] != 32'h0000_04F0)
      fail($sformatf("responses after backpressure %h %h", response_queue[0], response_queue[1]));
    response_queue.delete();
    cfg_busy = 0;

    // ----- status once locked
    wait_all_lanes(6000, "registers");
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "BUNDLE_STATUS when locked");
    for (int k = 0; k < LINKS; k++)
      expect_register(link_register(k, LINK_STATUS), 32'h11 | (k << 16), 32'hFFFF_FFFF, $sformatf("link %0d LINK_STATUS when locked", k));

    // ----- window counts of 16-codeword windows, which start at lock
    wait_stream(3, 3 * FRAME_CYCLES + 800);
    for (int k = 0; k < LINKS; k++) begin
      sum = 0;
      for (int cw = 0; cw < FRAME_CODEWORDS; cw++)
        sum += history_corrected[k][2 * FRAME_CODEWORDS + cw];
      expect_register(link_register(k, WINDOW_COUNTS), sum, 32'hFFFF_FFFF, $sformatf("link %0d WINDOW_COUNTS of frame 2", k));
    end

    // ----- mask_force reaches link_mask in the cycle after the write is
    // executed, together with the response
    accept = core_edges + 3;
    write_register(ADDRESS_CONTROL, 32'h0000_04F5, accept);
    wait_drive(2);
    if (link_mask_at(accept + 1) !== 4'b0000 || link_mask_at(accept + 2) !== 4'b0101)
      fail($sformatf("link_mask = %b, %b at the two edges after a mask_force write is accepted, expected 0000, 0101",
                     link_mask_at(accept + 1), link_mask_at(accept + 2)));
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_05FF, 32'hFFFF_FFFF, "BUNDLE_STATUS with mask_force");
    accept = core_edges + 3;
    write_register(ADDRESS_CONTROL, 32'h0000_04F0, accept);
    wait_drive(2);
    if (link_mask_at(accept + 1) !== 4'b0101 || link_mask_at(accept + 2) !== 4'b0000)
      fail($sformatf("link_mask = %b, %b at the two edges after mask_force is cleared, expected 0101, 0000",
                     link_mask_at(accept + 1), link_mask_at(accept + 2)));

    // ----- health windows of one codeword
    write_register(ADDRESS_CONTROL, 32'h0000_00F0);
    write_register(link_register(2, THRESHOLD_CORRECTED), 32'd2);
    write_register(link_register(3, THRESHOLD_CORRECTED), 32'd0);
    write_register(link_register(3, THRESHOLD_UNCORRECTABLE), 32'd0);
    if (stream_position[2] > health_frame * FRAME_CYCLES)
      fail("health thresholds written too late for the health frame");
    wait_stream(2, health_frame * FRAME_CYCLES + 100);
    health_edge = core_edges;

    // window counts of the window that has just masked its link
    fork
      begin
        wait_mask(2, 1'b1);
        expect_register(link_register(2, WINDOW_COUNTS), 32'h0000_0003, 32'hFFFF_FFFF, "link 2 WINDOW_COUNTS of a masking window");
      end
      begin
        wait_mask(3, 1'b1);
        expect_register(link_register(3, WINDOW_COUNTS), 32'h0001_0000, 32'hFFFF_FFFF, "link 3 WINDOW_COUNTS of the uncorrectable window");
        wait_mask(3, 1'b0);
        wait_mask(3, 1'b1);
        expect_register(link_register(3, WINDOW_COUNTS), 32'h0000_0001, 32'hFFFF_FFFF, "link 3 WINDOW_COUNTS of the corrected window");
      end
    join
    wait_stream(3, (health_frame + 1) * FRAME_CYCLES + 100);
    end_edge = core_edges;

    // link 2: a count equal to its threshold does not mask
    expected_starts  = '{0, 4, 10};
    expected_lengths = '{1, 2, 1};
    expect_mask_pulses(2, health_edge, end_edge, "link 2 at threshold 2");

    // link 3: threshold 0 masks on one event and releases after one clean window
    expected_starts  = '{0, 6};
    expected_lengths = '{1, 1};
    expect_mask_pulses(3, health_edge, end_edge, "link 3 at threshold 0");
    wait_stream(3, (health_frame + 1) * FRAME_CYCLES + 500);
    expect_register(link_register(3, UNCORRECTABLE_TOTAL), 32'd1, 32'hFFFF_FFFF, "link 3 UNCORRECTABLE_TOTAL");
    expect_register(link_register(3, WINDOW_COUNTS), 32'h0, 32'hFFFF_FFFF, "link 3 WINDOW_COUNTS of a clean window");
    expect_register(link_register(2, WINDOW_COUNTS), 32'd2, 32'hFFFF_FFFF, "link 2 WINDOW_COUNTS");

    // ----- threshold write against a window end
    // Every codeword of link 2 now has two corrections. A window ends at the
    // edge after which link_mask shows its judgement. A threshold of 1 whose
    // write is executed before that edge masks the link there, one executed
    // at that edge or later masks it one window later.
    mask_pulses(2, health_edge, end_edge);
    if (pulse_rises.size() > 0) begin
      reference = next_period_edge(pulse_rises[0], 20);
      outcome = "";
      for (int d = -3; d <= 1; d++) begin
        write_register(link_register(2, THRESHOLD_CORRECTED), 32'd1, reference + d - 1);
        start = $realtime;
        while (link_mask[2] !== 1'b1 && $realtime - start < 400.0 * core_period)
          @(posedge core_check);
        landed = core_edges - reference;
        outcome = {outcome, $sformatf(" %0d", landed)};
        if (landed != ((d < 0) ? 0 : CODEWORD_CYCLES))
          fail($sformatf("threshold written %0d edges from a window end masked the link %0d edges after it, expected %0d",
                         d, landed, (d < 0) ? 0 : CODEWORD_CYCLES));
        expect_register(link_register(2, LINK_STATUS), 32'h0000_0019, 32'h0000_001F, "link 2 LINK_STATUS masked by health");
        write_register(link_register(2, THRESHOLD_CORRECTED), 32'd2);
        start = $realtime;
        while (link_mask[2] !== 1'b0 && $realtime - start < 400.0 * core_period)
          @(posedge core_check);
        expect_register(link_register(2, THRESHOLD_CORRECTED), 32'd2, 32'hFFFF_FFFF, "link 2 THRESHOLD_CORRECTED");
        expect_register(link_register(2, LINK_STATUS), 32'h0000_0011, 32'h0000_001F, "link 2 LINK_STATUS released");
        reference = next_period_edge(reference, 20);
      end
      note($sformatf("threshold writes from 3 edges before to 1 after a window end mask link 2 at%s edges after it", outcome));

      // ----- mask_force write at a window end
      // executed at a window end that masks link 2, then at one that releases it
      target = next_period_edge(reference, 80);
      write_register(link_register(2, THRESHOLD_CORRECTED), 32'd1, target - CODEWORD_CYCLES / 2 - 1);
      write_register(ADDRESS_CONTROL, 32'h0000_00F1, target - 1);
      wait_drive(2);
      if (link_mask_at(target) !== 4'b0000 || link_mask_at(target + 1) !== 4'b0101)
        fail($sformatf("link_mask = %b, %b around a mask_force write at a masking window end, expected 0000, 0101",
                       link_mask_at(target), link_mask_at(target + 1)));
      target += 2 * CODEWORD_CYCLES;
      write_register(link_register(2, THRESHOLD_CORRECTED), 32'd2, target - CODEWORD_CYCLES / 2 - 1);
      write_register(ADDRESS_CONTROL, 32'h0000_00F2, target - 1);
      wait_drive(2);
      if (link_mask_at(target) !== 4'b0101 || link_mask_at(target + 1) !== 4'b0010)
        fail($sformatf("link_mask = %b, %b around a mask_force write at a releasing window end, expected 0101, 0010",
                       link_mask_at(target), link_mask_at(target + 1)));
      write_register(ADDRESS_CONTROL, 32'h0000_00F0);
    end else begin
      fail("no health mask seen on link 2");
    end
    write_register(link_register(2, THRESHOLD_CORRECTED), 32'h0000_FFFF);
    write_register(link_register(3, THRESHOLD_CORRECTED), 32'h0000_FFFF);
    write_register(link_register(3, THRESHOLD_UNCORRECTABLE), 32'h0000_FFFF);
    wait_drive(300);
    if (link_mask !== 4'b0000)
      fail($sformatf("link_mask = %b with thresholds restored", link_mask));

    // ----- CONTROL.window write during a window
    // Every codeword of link 0 has one correction, so a window's count is its
    // length. A threshold of 0 masks link 0 at its next window end, which
    // gives the edges at which its codewords are judged. Writes are executed
    // half a codeword away from them.
    write_register(link_register(0, THRESHOLD_CORRECTED), 32'd0);
    wait_mask(0, 1'b1);
    window_end = next_period_edge(core_edges, 40);

    // eight-codeword window cut to four once six are in: it ends at the seventh
    write_register(ADDRESS_CONTROL, 32'h0000_03F0, window_end + CODEWORD_CYCLES / 2 - 1);
    write_register(link_register(0, THRESHOLD_CORRECTED), 32'd7, window_end + 3 * CODEWORD_CYCLES / 2 - 1);
    write_register(ADDRESS_CONTROL, 32'h0000_02F0, window_end + 13 * CODEWORD_CYCLES / 2 - 1);
    target = window_end + 7 * CODEWORD_CYCLES;
    wait_edge(target + 2);
    if (mask_change_after(0, window_end) != target)
      fail($sformatf("link 0 released at edge %0d by a window cut short after six codewords, expected edge %0d",
                     mask_change_after(0, window_end), target));
    expect_register(link_register(0, WINDOW_COUNTS), 32'd7, 32'hFFFF_FFFF, "link 0 WINDOW_COUNTS of a window cut short after six codewords");

    // eight-codeword window cut to four after two: it ends at the fourth
    window_end = target;
    write_register(ADDRESS_CONTROL, 32'h0000_03F0, window_end + CODEWORD_CYCLES / 2 - 1);
    write_register(link_register(0, THRESHOLD_CORRECTED), 32'd3, window_end + 3 * CODEWORD_CYCLES / 2 - 1);
    write_register(ADDRESS_CONTROL, 32'h0000_02F0, window_end + 5 * CODEWORD_CYCLES / 2 - 1);
    target = window_end + 4 * CODEWORD_CYCLES;
    wait_edge(target + 2);
    if (mask_change_after(0, window_end) != target)
      fail($sformatf("link 0 masked at edge %0d by a window cut short after two codewords, expected edge %0d",
                     mask_change_after(0, window_end), target));
    expect_register(link_register(0, WINDOW_COUNTS), 32'd4, 32'hFFFF_FFFF, "link 0 WINDOW_COUNTS of a window cut short after two codewords");
    write_register(ADDRESS_CONTROL, 32'h0000_00F0);
    write_register(link_register(0, THRESHOLD_CORRECTED), 32'h0000_FFFF);
    wait_mask(0, 1'b0);

    // ----- counter read and clear against an increment
    // A read returns the count from before the increment at the edge where
    // it is executed, and a clear there leaves the increment alone. The plan
    // needs clk_core at the clk_fab_hi period, so that the increment keeps
    // its edge in every codeword.
    if (core_period != fab_hi_period)
      fail("counter collisions are planned for clk_core at the clk_fab_hi period");
    clear_collision(link_register(0, CODEWORD_TOTAL), 1, "link 0 CODEWORD_TOTAL", increment_edge[0]);
    clear_collision(link_register(1, CORRECTED_TOTAL), 2, "link 1 CORRECTED_TOTAL", increment_edge[1]);

    // ----- two links' events in one cycle
    // Links 0 and 1 have no skew between them.
    if (increment_edge[0] < 0 || increment_edge[1] < 0 || (increment_edge[1] - increment_edge[0]) % CODEWORD_CYCLES != 0)
      fail($sformatf("links 0 and 1 count at edges %0d and %0d, not in one cycle", increment_edge[0], increment_edge[1]));
    frame_difference_check(0, 1, "links with events in one cycle");

    // ----- overflow under a long backpressure, then rejoin
    // The backpressure starts at a frame start and ends long before the next
    // one is written, so no lane can rejoin and overflow a second time.
    for (int k = 0; k < LINKS; k++)
      allow_leave[k] = 1;
    frames = bundle_frames;
    while (bundle_frames == frames)
      @(posedge core_check);
    ready_mode = READY_LOW;
    wait_drive(700);
    ready_mode = READY_ALWAYS;
    wait_drive(20);
    for (int k = 0; k < LINKS; k++)
      allow_leave[k] = 0;
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_00F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after overflow");
    for (int k = 0; k < LINKS; k++)
      expect_register(link_register(k, DESKEW_EVENTS), 32'h0000_0100, 32'hFFFF_FFFF, $sformatf("link %0d DESKEW_EVENTS after overflow", k));
    wait_all_lanes(4 * FRAME_CYCLES, "registers rejoin after overflow");

    // ----- lane_enable cleared for a participating lane
    // The write is executed eight edges after a frame start, so lane 2 must
    // carry the rest of that frame and leave at the next frame start.
    leaves_at_start[2] = 0;
    frames = bundle_frames;
    write_register(ADDRESS_CONTROL, 32'h0000_00B0, marker_edge + 7);
    expect_register(ADDRESS_BUNDLE_STATUS, 32'h0000_00BF, 32'h0000_0FF0, "BUNDLE_STATUS eligible lanes");
    start = $realtime;
    while (leaves_at_start[2] == 0 && $realtime - start < 2.0 * FRAME_CYCLES * link_period())
      @(posedge core_check);
    if (leaves_at_start[2] != 1 || bundle_frames != frames + 1)
      fail($sformatf("lane 2 left at frame start %0d after its lane_enable was cleared, expected the first",
                     bundle_frames - frames));
    write_register(ADDRESS_CONTROL, 32'h0000_00F0);
    wait_all_lanes(3 * FRAME_CYCLES, "registers rejoin after lane_enable");

    // ----- lock loss while participating sets left
    allow_leave[3] = 1;
    set_valid(3, 1'b0);
    wait_link(60);
    set_valid(3, 1'b1);
    wait_drive(20);
    allow_leave[3] = 0;

    // ----- write-1-to-clear flags and clear-on-write counters
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_08F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after overflow and lock loss");
    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0000);
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_08F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after writing 0");
    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_00F0);
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0800, 32'hFFFF_FFFF, "DESKEW_FLAGS after clearing overflow");
    write_register(ADDRESS_DESKEW_FLAGS, 32'hFFFF_F7FF);
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0800, 32'hFFFF_FFFF, "DESKEW_FLAGS after writing ones elsewhere");
    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0800);
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0000, 32'hFFFF_FFFF, "DESKEW_FLAGS after clearing left");
    for (int k = 0; k < 3; k++)
      expect_register(link_register(k, DESKEW_EVENTS), 32'h0000_0100, 32'hFFFF_FFFF, $sformatf("link %0d DESKEW_EVENTS", k));
    expect_register(link_register(3, DESKEW_EVENTS), 32'h0001_0100, 32'hFFFF_FFFF, "link 3 DESKEW_EVENTS");
    write_register(link_register(3, DESKEW_EVENTS), 32'h0000_0000);
    expect_register(link_register(3, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, "link 3 DESKEW_EVENTS after a write");
    write_register(link_register(3, UNCORRECTABLE_TOTAL), 32'h1234_5678);
    expect_register(link_register(3, UNCORRECTABLE_TOTAL), 32'h0, 32'hFFFF_FFFF, "link 3 UNCORRECTABLE_TOTAL after a write");
    for (int k = 0; k < 3; k++)
      expect_register(link_register(k, UNCORRECTABLE_TOTAL), 32'h0, 32'hFFFF_FFFF, $sformatf("link %0d UNCORRECTABLE_TOTAL", k));
  endtask

  // ===========================================================================
  // Run: lock
  // ===========================================================================
  task automatic expect_mask_high(int link, real by_time, string what);
    while ($realtime < by_time && link_mask[link] !== 1'b1)
      @(posedge core_check);
    if (link_mask[link] !== 1'b1)
      fail($sformatf("%s: link_mask[%0d] still low", what, link));
  endtask

  task automatic run_lock();
    real watch_end;

    plan = PLAN_MARKERS;
    missed_marker_first = '{3, 0, 3, 0};
    missed_marker_count = '{2, 0, 3, 0};
    wrong_lane_first    = 3;
    wrong_lane_last     = 4;
    set_skews(0, 7, 3, 11);
    ready_mode = READY_ALWAYS;
    power_up();
    wait_all_lanes(6000, "lock");

    fork
      // link 0 misses two markers in a row and keeps its lock
      begin
        watch_end = $realtime + 5.0 * FRAME_CYCLES * link_period();
        while ($realtime < watch_end) begin
          @(posedge core_check);
          if (link_mask[0] !== 1'b0) begin
            fail("link 0 lost lock after two missed markers");
            break;
          end
        end
      end

      // link 2 loses lock at its third missed marker, not before
      begin
        while (stream_position[2] < 5 * FRAME_CYCLES - 2) begin
          @(posedge core_check);
          if (link_mask[2] !== 1'b0) begin
            fail("link 2 lost lock before its third missed marker");
            break;
          end
        end
        allow_leave[2] = 1;
        expect_mask_high(2, $realtime + 40.0 * link_period(), "link 2 at its third missed marker");
      end

      // receiver 1 goes down for 150 cycles
      begin
        wait_stream(1, 3 * FRAME_CYCLES + 900);
        allow_leave[1] = 1;
        set_valid(1, 1'b0);
        expect_mask_high(1, $realtime + 40.0 * link_period(), "receiver 1 down");
        expect_register(link_register(1, LINK_STATUS), 32'h0, 32'h0000_0001, "link 1 LINK_STATUS with its receiver down");
        wait_link(150);
        set_valid(1, 1'b1);
      end
    join_none

    // lane number 1 on link 3 is found and reported
    wait_stream(3, 4 * FRAME_CYCLES + 300);
    expect_register(link_register(3, LINK_STATUS), 32'h0001_0015, 32'h03FF_001F, "link 3 LINK_STATUS with lane number 1");
    wait_stream(3, 5 * FRAME_CYCLES + 300);
    expect_register(link_register(3, LINK_STATUS), 32'h0003_0011, 32'h03FF_001F, "link 3 LINK_STATUS with its own lane number");
    expect_register(link_register(2, LINK_STATUS), 32'h0, 32'h0000_0001, "link 2 LINK_STATUS after three missed markers");

    // both links relock after two markers and rejoin
    wait_stream(2, 7 * FRAME_CYCLES + 100);
    for (int k = 0; k < LINKS; k++)
      allow_leave[k] = 0;
    wait_all_lanes(3 * FRAME_CYCLES, "lock rejoin");
    wait_link(FRAME_CYCLES / 2);
    if (link_mask !== 4'b0000)
      fail($sformatf("link_mask = %b after relock", link_mask));
    for (int k = 0; k < LINKS; k++)
      expect_register(link_register(k, LINK_STATUS), 32'h11 | (k << 16), 32'h03FF_001F, $sformatf("link %0d LINK_STATUS after relock", k));
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0600, 32'hFFFF_FFFF, "DESKEW_FLAGS after lock loss");
    expect_register(link_register(0, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, "link 0 DESKEW_EVENTS");
    expect_register(link_register(1, DESKEW_EVENTS), 32'h0001_0000, 32'hFFFF_FFFF, "link 1 DESKEW_EVENTS");
    expect_register(link_register(2, DESKEW_EVENTS), 32'h0001_0000, 32'hFFFF_FFFF, "link 2 DESKEW_EVENTS");
    expect_register(link_register(3, DESKEW_EVENTS), 32'h0, 32'hFFFF_FFFF, "link 3 DESKEW_EVENTS");
    if (leaves_at_start[0] + leaves_midframe[0] + leaves_at_start[3] + leaves_midframe[3] != 0)
      fail("lane 0 or 3 left the bundle");
    if (leaves_midframe[1] != 1 || leaves_midframe[2] != 1)
      fail($sformatf("lanes 1 and 2 left %0d and %0d times", leaves_midframe[1], leaves_midframe[2]));
    expect_cleared(link_register(1, DESKEW_EVENTS), 32'h0, 0, "link 1 DESKEW_EVENTS");
    expect_cleared(link_register(2, DESKEW_EVENTS), 32'h0, 0, "link 2 DESKEW_EVENTS");
    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0600);

    flag_clear_collision();
  endtask

  // ===========================================================================
  // Flag clear against a new left event
  // ===========================================================================
  // Lanes 2, 3 and 1 lose lock at consecutive phy_word_clk edges after a
  // planned clk_core edge. The link and core clocks share their period and
  // phase in every loss, so each left event comes a fixed number of edges
  // after the planned edge, and the three events come at consecutive edges.
  localparam logic [31:0] LEFT_FLAGS = 32'h0000_0E00;

  // About 60 words before lane 3's next marker, so the lanes relock one frame later
  function automatic int next_loss_edge();
    int ahead;
    ahead = FRAME_CYCLES - 60 - stream_position[3] % FRAME_CYCLES;
    if (ahead < 40)
      ahead += FRAME_CYCLES;
    return core_edges + ahead;
  endfunction

  task automatic lose_lock(input int loss_edge);
    wait_edge(loss_edge);
    for (int k = 1; k <= 3; k++)
      allow_leave[k] = 1;
    set_valid(2, 1'b0);
    set_valid(3, 1'b0);
    set_valid(1, 1'b0);
    wait_link(8);
    #(DRIVE_DELAY);
    phy_rx_valid[3:1] = 3'b111;
  endtask

  task automatic rejoin_after_loss(input string what);
    wait_all_lanes(4 * FRAME_CYCLES, what);
    for (int k = 1; k <= 3; k++)
      allow_leave[k] = 0;
    write_register(ADDRESS_DESKEW_FLAGS, LEFT_FLAGS);
    for (int k = 1; k <= 3; k++)
      write_register(link_register(k, DESKEW_EVENTS), 32'h0);
  endtask

  // Offset from the planned edge to lane 3's left event, taken as the last
  // edge at which a read of its DESKEW_EVENTS still returns the old count.
  // Reads three edges apart bracket it in one loss, and one read in each
  // later loss narrows it to one edge.
  task automatic find_left_offset(output int offset);
    int          loss_edge;
    int          low;
    int          high;
    logic [31:0] value;

    offset    = -1;
    loss_edge = next_loss_edge();
    fork
      lose_lock(loss_edge);
    join_none
    low  = -1;
    high = -1;
    for (int i = 0; i < 20 && high < 0; i++) begin
      read_register(link_register(3, DESKEW_EVENTS), value, loss_edge + 3 * i - 1);
      if (value == 32'h0)
        low = 3 * i;
      else
        high = 3 * i - 1;
    end
    rejoin_after_loss("rejoin after the first lock loss");
    if (low < 0 || high < 0) begin
      fail($sformatf("lane 3 DESKEW_EVENTS reads %h around its lock loss", value));
      return;
    end

    while (low < high) begin
      loss_edge = next_loss_edge();
      fork
        lose_lock(loss_edge);
      join_none
      read_register(link_register(3, DESKEW_EVENTS), value, loss_edge + low);
      if (value == 32'h0)
        low++;
      else
        high = low;
      rejoin_after_loss("rejoin after a lock loss");
    end
    offset = low;
  endtask

  task automatic flag_clear_collision();
    int loss_edge;
    int offset;

    if (core_period != fab_hi_period)
      fail("the flag clear collision is planned for clk_core at the clk_fab_hi period");
    find_left_offset(offset);
    if (offset < 0)
      return;

    // The clear of lanes 1 to 3 is executed at lane 3's event: lane 2's
    // event came one edge before and is cleared, lane 3's flag stays set
    // and lane 1's is set one edge after.
    loss_edge = next_loss_edge();
    fork
      lose_lock(loss_edge);
    join_none
    write_register(ADDRESS_DESKEW_FLAGS, LEFT_FLAGS, loss_edge + offset - 1);
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0A00, 32'hFFFF_FFFF, "DESKEW_FLAGS cleared in the cycle of lane 3's left event");
    for (int k = 1; k <= 3; k++)
      expect_register(link_register(k, DESKEW_EVENTS), 32'h0001_0000, 32'hFFFF_FFFF, $sformatf("link %0d DESKEW_EVENTS", k));
    rejoin_after_loss("rejoin after the flag clear");
    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0, 32'hFFFF_FFFF, "DESKEW_FLAGS after the lock losses");
    note($sformatf("lane 3 left event %0d edges after the planned edge", offset));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (core_period < 0.5)
      core_period = 0.5;
    if (!$value$plusargs("fab_hi_period_ns=%f", fab_hi_period))
      fab_hi_period = 1.0;
    if (!$value$plusargs("fab_lo_period_ns=%f", fab_lo_period))
      fab_lo_period = 2.0;
    if (!$value$plusargs("scan_period_ns=%f", scan_period))
      scan_period = 10.0;

    rate_sel         = 1'b1;
    rst_core_n       = 1'b0;
    rst_link_n       = 1'b0;
    phy_rx_valid     = 4'b1111;
    phy_rx_data      = '0;
    bundle_out_ready = 1'b0;
    cfg_req_valid    = 1'b0;
    cfg_req_data     = '0;
    cfg_rsp_ready    = 1'b1;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    expect_join_frame = -1;
    for (int k = 0; k < LINKS; k++)
      for (int s = 0; s < SLOTS; s++)
        slot_frame[k][s] = -1;
    set_skews(0, 0, 0, 0);

    seed_streams(seed ^ test_name.len());
    field_setup();
    if (self_test() != 0)
      fail("bench reference code failed its self test");
    $display("NOTE run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    // Runs, one per plusarg entry of the bench in design.json.
    //
    // No port sequence shows the reset value of word_last in marker_lock (1
    // in place of 0). word_last is read only by rs_syndrome and delay_line,
    // which share its link reset, and after the first edge out of reset it
    // follows next_locked again. Until then word_valid (locked) is 0.
    // rs_syndrome registers it as in_last beside in_valid 0, which leaves
    // complete and intact at 0. delay_line writes it to address 0 with the
    // valid bit 0 and reads it back once, when read_live rises, as out_last
    // with out_valid 0. rs_correct passes it on with valid 0, and
    // deskew_writer reads in_last only in an assertion gated by in_valid. The
    // word stream is therefore the same as with a reset value of 0.
    //
    // The watchdogs count periods of each run's link clock.
    case (test_name)
      "workload":    begin watchdog_ns = 40000.0 * fab_hi_period;  run_workload();    end
      "errors":      begin watchdog_ns = 40000.0 * fab_hi_period;  run_errors();      end
      "skew":        begin watchdog_ns = 60000.0 * fab_hi_period;  run_skew();        end
      "rate_switch": begin watchdog_ns = 90000.0 * fab_hi_period;  run_rate_switch(); end
      "low_rate":    begin watchdog_ns = 30000.0 * fab_lo_period;  run_low_rate();    end
      "link_reset":  begin watchdog_ns = 40000.0 * fab_hi_period;  run_link_reset();  end
      "core_reset":  begin watchdog_ns = 40000.0 * fab_hi_period;  run_core_reset();  end
      "registers":   begin watchdog_ns = 80000.0 * fab_hi_period;  run_registers();   end
      "lock":        begin watchdog_ns = 60000.0 * fab_hi_period;  run_lock();        end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drive(10);
    if (data_mismatches > 0)
      note($sformatf("%0d data words differ", data_mismatches));
    note($sformatf("%0d bundle words checked, %0d responses", words_checked, responses));
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed in %s", failures, test_name);
      $fatal(1, "BENCH FAIL");
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in %s", watchdog_ns, test_name);
    $fatal(1, "BENCH FAIL");
  end

endmodule
