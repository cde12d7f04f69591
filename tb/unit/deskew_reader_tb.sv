// -----------------------------------------------------------------------------
// deskew_reader_tb.sv
// Unit testbench for the deskew reader with receivers
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module deskew_reader_tb;
  import mangerton_pkg::*;

  localparam int CORE_PERIOD    = 1000;
  localparam int CODEWORD_WORDS = CODEWORD_CYCLES;
  localparam int DATA_CYCLES    = DATA_SYMBOLS / SYMBOLS;            // 101 full cycles
  localparam int TAIL_BITS      = (DATA_SYMBOLS % SYMBOLS) * SYMBOL_BITS;
  localparam int REPORT_LIMIT   = 20;

  int link_period = 1003;
  int errors      = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %0t ps: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic link_clk = 1'b0;
  logic core_clk = 1'b0;

  always begin
    #(link_period / 2);
    link_clk = ~link_clk;
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Lane writers on the link clock
  // ---------------------------------------------------------------------------

  // Each lane writes the payload of its frames at the rate of the real packer:
  // 50 bits a cycle for 101 cycles of a codeword, 10 in the next, none in the
  // last two. Words carry lane, frame and word number so the output can be
  // checked for alignment.
  logic                   link_reset = 1'b1;
  int                     skew          [LINKS];
  int                     stall_request [LINKS];
  logic [LINKS-1:0]       lane_locked = '1;
  longint                 link_cycle = 0;

  logic [9:0]             pointer_gray  [LINKS];
  logic [9:0]             frame_pointer [LINKS];
  logic                   frame_toggle  [LINKS];
  logic [63:0]            buffer        [LINKS][DESKEW_DEPTH];

  function automatic logic [63:0] payload(input int lane, input int frame, input int word);
    return {8'hA0 + 8'(lane), 24'(frame), 16'(word), ~16'(word)};
  endfunction

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
  end

  for (genvar k = 0; k < LINKS; k++) begin : gen_writer
    int         local_cycle;
    int         stall;
    int         bits;
    int         word;
    int         count;
    logic       writing;
    logic       pending;

    always @(posedge link_clk) begin
      int position;
      int frame;
      int slot;
      if (link_reset) begin
        local_cycle = -skew[k];
        stall       = 0;
        bits        = 0;
        word        = 0;
        count       = 0;
        writing     = 1'b0;
        pending     = 1'b0;
        pointer_gray[k]  <= '0;
        frame_pointer[k] <= '0;
        frame_toggle[k]  <= 1'b0;
      end else if (stall > 0) begin
        stall--;
      end else begin
        if (local_cycle >= 0) begin
          position = local_cycle % FRAME_CYCLES;
          frame    = local_cycle / FRAME_CYCLES;
          slot     = position % CODEWORD_WORDS;
          if (position == 0) begin
            writing = lane_locked[k];
            bits    = 0;
            word    = 0;
            if (writing) begin
              frame_pointer[k] <= 10'(count);
              pending = 1'b1;
            end
          end
          if (!lane_locked[k]) begin
            writing = 1'b0;
          end
          if (writing) begin
            bits += (slot < DATA_CYCLES) ? WORD_BITS : ((slot == DATA_CYCLES) ? TAIL_BITS : 0);
            if (bits >= 64) begin
              bits -= 64;
              buffer[k][count % DESKEW_DEPTH] <= payload(k, frame, word);
              pointer_gray[k] <= 10'(count + 1) ^ (10'(count + 1) >> 1);
              if (pending) begin
                frame_toggle[k] <= !frame_toggle[k];
                pending = 1'b0;
              end
              count++;
              word++;
            end
          end
          if (stall_request[k] > 0 && position == FRAME_CYCLES - 1) begin
            stall = stall_request[k];
            stall_request[k] = 0;
          end
        end
        local_cycle++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic                              core_reset = 1'b1;
  logic [LINKS-1:0]                  lane_enable = '1;
  logic                              bundle_out_ready = 1'b1;

  logic [LINKS-1:0][9:0]             write_count;
  logic [LINKS-1:0]                  frame_start;
  logic [LINKS-1:0][9:0]             frame_start_count;
  logic [LINKS-1:0]                  lock;
  logic [LINKS-1:0][DESKEW_ADDR-1:0] read_address;
  logic [LINKS-1:0]                  read_enable;
  logic [LINKS-1:0][63:0]            read_data;
  logic [LINKS*64-1:0]               bundle_out_data;
  logic [LINKS-1:0]                  bundle_out_lanes;
  logic                              bundle_out_marker;
  logic                              bundle_out_valid;
  logic [LINKS-1:0]                  participating;
  logic [LINKS-1:0]                  eligible;
  logic [LINKS-1:0]                  late_event;
  logic [LINKS-1:0]                  overflow_event;
  logic [LINKS-1:0]                  left_event;

  for (genvar k = 0; k < LINKS; k++) begin : gen_receiver
    logic [SYMBOL_BITS-1:0] lane_symbol;
    logic                   codeword_done;
    logic [2:0]             codeword_corrected;
    logic                   codeword_uncorrectable;
    logic                   mismatch;

    link_receiver u_receiver (
      .clk                    (core_clk),
      .reset                  (core_reset),
      .write_pointer_gray     (pointer_gray[k]),
      .frame_start_pointer    (frame_pointer[k]),
      .frame_start_toggle     (frame_toggle[k]),
      .event_toggle           (1'b0),
      .event_corrected        (3'd0),
      .event_uncorrectable    (1'b0),
      .locked                 (lane_locked[k]),
      .lane_mismatch          (1'b0),
      .lane_seen              (SYMBOL_BITS'(k)),
      .write_count            (write_count[k]),
      .frame_start            (frame_start[k]),
      .frame_start_count      (frame_start_count[k]),
      .lane_symbol            (lane_symbol),
      .codeword_done          (codeword_done),
      .codeword_corrected     (codeword_corrected),
      .codeword_uncorrectable (codeword_uncorrectable),
      .lock                   (lock[k]),
      .mismatch               (mismatch)
    );

    // Buffer read port: one cycle of latency, output held between reads
    always @(posedge core_clk) begin
      if (read_enable[k]) begin
        read_data[k] <= buffer[k][read_address[k]];
      end
    end
  end

  deskew_reader u_reader (
    .clk               (core_clk),
    .reset             (core_reset),
    .write_count       (write_count),
    .frame_start       (frame_start),
    .frame_start_count (frame_start_count),
    .lock              (lock),
    .link_in_reset     (1'b0),
    .lane_enable       (lane_enable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .bundle_out_data   (bundle_out_data),
    .bundle_out_lanes  (bundle_out_lanes),
    .bundle_out_marker (bundle_out_marker),
    .bundle_out_valid  (bundle_out_valid),
    .bundle_out_ready  (bundle_out_ready),
    .participating     (participating),
    .eligible          (eligible),
    .late_event        (late_event),
    .overflow_event    (overflow_event),
    .left_event        (left_event)
  );

  // ---------------------------------------------------------------------------
  // Backpressure
  // ---------------------------------------------------------------------------

  // Random single cycles low, bursts around the frame start of the latest lane,
  // and an optional long stop.
  int     burst_lead    = 0;
  int     burst_length  = 0;
  longint burst_anchor  = 0;
  longint release_cycle = 0;
  int     random_low    = 0;
  logic   stop_output   = 1'b0;

  always @(posedge core_clk) begin
    longint phase;
    phase = (link_cycle - burst_anchor + longint'(burst_lead) + longint'(FRAME_CYCLES) * 1000) % FRAME_CYCLES;
    if (stop_output) begin
      bundle_out_ready <= 1'b0;
    end else if (burst_length > 0 && phase < burst_length) begin
      bundle_out_ready <= 1'b0;
    end else begin
      bundle_out_ready <= ($urandom_range(99) >= random_low);
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  int               late_count     [LINKS];
  int               overflow_count [LINKS];
  int               left_count     [LINKS];
  int               frames_by_set  [16];
  int               words_taken;
  logic             disturbed;
  logic             have_previous;
  logic [LINKS-1:0] previous_lanes;
  int               previous_frame;
  int               previous_word;
  logic             held_valid;
  logic [LINKS*64-1:0] held_data;
  logic [LINKS-1:0] held_lanes;
  logic             held_marker;

  // Deepest buffer seen by the reader, in words
  int deepest;

  always @(posedge core_clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (!core_reset && u_reader.active[k] && !u_reader.read_distance[k][9] && int'(u_reader.read_distance[k]) > deepest) begin
        deepest = int'(u_reader.read_distance[k]);
      end
    end
  end

  task automatic report_case(input string name);
    $display("%s: words %0d, frames on 1111 %0d, on others %0d, deepest %0d, late %0d%0d%0d%0d  overflow %0d%0d%0d%0d  left %0d%0d%0d%0d",
             name, words_taken, frames_by_set[15], frames_other(), deepest,
             late_count[0], late_count[1], late_count[2], late_count[3],
             overflow_count[0], overflow_count[1], overflow_count[2], overflow_count[3],
             left_count[0], left_count[1], left_count[2], left_count[3]);
  endtask

  function automatic int frames_other();
    int total;
    total = 0;
    for (int s = 0; s < 15; s++) begin
      total += frames_by_set[s];
    end
    return total;
  endfunction

  task automatic clear_counts();
    for (int k = 0; k < LINKS; k++) begin
      late_count[k]     = 0;
      overflow_count[k] = 0;
      left_count[k]     = 0;
    end
    for (int s = 0; s < 16; s++) begin
      frames_by_set[s] = 0;
    end
    words_taken   = 0;
    deepest       = 0;
    disturbed     = 1'b0;
    have_previous = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (!core_reset) begin
      for (int k = 0; k < LINKS; k++) begin
        late_count[k]     += int'(late_event[k]);
        overflow_count[k] += int'(overflow_event[k]);
        left_count[k]     += int'(left_event[k]);
      end
      if ((overflow_event | left_event) != '0) begin
        disturbed = 1'b1;
      end
    end
  end

  // A waiting word must stay valid and unchanged
  always @(posedge core_clk) begin
    if (!core_reset && held_valid) begin
      if (!bundle_out_valid) begin
        fail("valid fell before the word was taken");
      end else if (bundle_out_data != held_data || bundle_out_lanes != held_lanes || bundle_out_marker != held_marker) begin
        fail("waiting word changed");
      end
    end
    held_valid  <= !core_reset && bundle_out_valid && !bundle_out_ready;
    held_data   <= bundle_out_data;
    held_lanes  <= bundle_out_lanes;
    held_marker <= bundle_out_marker;
  end

  always @(posedge core_clk) begin
    int   frame;
    int   word;
    int   first;
    logic [63:0] lane_word;
    if (!core_reset && bundle_out_valid && bundle_out_ready) begin
      words_taken++;
      first = -1;
      frame = 0;
      word  = 0;
      if (bundle_out_lanes == '0) begin
        fail("word without lanes");
      end
      for (int k = 0; k < LINKS; k++) begin
        lane_word = bundle_out_data[64*k +: 64];
        if (!bundle_out_lanes[k]) begin
          if (lane_word != '0) begin
            fail($sformatf("lane %0d carries data outside the word's lanes", k));
          end
        end else begin
          if (lane_word[63:56] != 8'hA0 + 8'(k) || lane_word[15:0] != ~lane_word[31:16]) begin
            fail($sformatf("lane %0d word %h is not lane payload", k, lane_word));
          end
          if (first < 0) begin
            first = k;
            frame = int'(lane_word[55:32]);
            word  = int'(lane_word[31:16]);
          end else if (int'(lane_word[55:32]) != frame || int'(lane_word[31:16]) != word) begin
            fail($sformatf("lane %0d at frame %0d word %0d, lane %0d at frame %0d word %0d",
                           k, lane_word[55:32], lane_word[31:16], first, frame, word));
          end
        end
      end
      if (bundle_out_marker != (word == 0)) begin
        fail($sformatf("marker %0d on word %0d", bundle_out_marker, word));
      end
      // Lanes that stay run on without a gap. A frame may be skipped only
      // after a lane has left since the last marker.
      if (have_previous && (previous_lanes & bundle_out_lanes) != '0) begin
        if (word != 0) begin
          if (frame != previous_frame || word != previous_word + 1) begin
            fail($sformatf("frame %0d word %0d follows frame %0d word %0d", frame, word, previous_frame, previous_word));
          end
        end else if (!disturbed && (frame != previous_frame + 1 || previous_word != FRAME_WORDS - 1)) begin
          fail($sformatf("frame %0d starts after frame %0d word %0d", frame, previous_frame, previous_word));
        end
      end
      if (word == 0) begin
        disturbed = 1'b0;
      end
      if (have_previous && word != 0 && (bundle_out_lanes & ~previous_lanes) != '0) begin
        fail($sformatf("lanes %b joined inside a frame", bundle_out_lanes & ~previous_lanes));
      end
      if (word == 0) begin
        frames_by_set[bundle_out_lanes]++;
      end
      have_previous  = 1'b1;
      previous_lanes = bundle_out_lanes;
      previous_frame = frame;
      previous_word  = word;
    end
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  task automatic start_case(input int skew0, input int skew1, input int skew2, input int skew3);
    core_reset  = 1'b1;
    link_reset  = 1'b1;
    stop_output = 1'b0;
    lane_locked = '1;
    lane_enable = '1;
    skew[0] = skew0;
    skew[1] = skew1;
    skew[2] = skew2;
    skew[3] = skew3;
    for (int k = 0; k < LINKS; k++) begin
      stall_request[k] = 0;
    end
    repeat (8) @(posedge core_clk);
    repeat (4) @(posedge link_clk);
    clear_counts();
    @(posedge link_clk);
    link_reset    = 1'b0;
    release_cycle = link_cycle;
    @(posedge core_clk);
    core_reset = 1'b0;
  endtask

  task automatic run_frames(input real frames);
    repeat (int'(frames * FRAME_CYCLES * link_period / CORE_PERIOD)) @(posedge core_clk);
  endtask

  task automatic expect_events(input string name, input int late_lanes[LINKS], input int overflow_lanes[LINKS],
                               input int left_lanes[LINKS]);
    for (int k = 0; k < LINKS; k++) begin
      if (late_count[k] != late_lanes[k]) begin
        fail($sformatf("%s: lane %0d late %0d times, expected %0d", name, k, late_count[k], late_lanes[k]));
      end
      if (overflow_count[k] != overflow_lanes[k]) begin
        fail($sformatf("%s: lane %0d overflowed %0d times, expected %0d", name, k, overflow_count[k], overflow_lanes[k]));
      end
      if (left_count[k] != left_lanes[k]) begin
        fail($sformatf("%s: lane %0d left %0d times, expected %0d", name, k, left_count[k], left_lanes[k]));
      end
    end
  endtask

  task automatic expect_frames(input string name, input int lanes, input int least);
    if (frames_by_set[lanes] < least) begin
      fail($sformatf("%s: %0d frames on lanes %b, expected at least %0d", name, frames_by_set[lanes], 4'(lanes), least));
    end
  endtask

  function automatic int most(input int a, input int b, input int c, input int d);
    int result;
    result = a > b ? a : b;
    result = result > c ? result : c;
    return result > d ? result : d;
  endfunction

  int none   [LINKS] = '{0, 0, 0, 0};
  int all    [LINKS] = '{1, 1, 1, 1};
  int third  [LINKS] = '{0, 0, 1, 0};
  int second [LINKS] = '{0, 1, 0, 0};

  // Skew with bursts of backpressure around the latest frame start. Every lane
  // must join and stay.
  task automatic skew_case(input int skew0, input int skew1, input int skew2, input int skew3, input int lead,
                           input int length);
    string name;
    name = $sformatf("skew %0d/%0d/%0d/%0d at %0d ps, ready low %0d cycles", skew0, skew1, skew2, skew3,
                     link_period, length);
    start_case(skew0, skew1, skew2, skew3);
    burst_anchor = release_cycle + longint'(most(skew0, skew1, skew2, skew3));
    burst_lead   = lead;
    burst_length = length;
    random_low   = 10;
    run_frames(6.5);
    report_case(name);
    expect_events(name, none, none, none);
    expect_frames(name, 4'b1111, 5);
    for (int s = 0; s < 15; s++) begin
      if (frames_by_set[s] != 0) begin
        fail($sformatf("%s: %0d frames on lanes %b", name, frames_by_set[s], 4'(s)));
      end
    end
    burst_length = 0;
  endtask

  initial begin
    clear_counts();

    // -------------------------------------------------------------------------
    // Skew up to 200 cycles, backpressure near frame starts
    // -------------------------------------------------------------------------

    skew_case(0, 0, 0, 0, 0, 0);
    skew_case(0, 70, 140, 200, 20, 25);
    skew_case(200, 0, 100, 50, 30, 40);
    skew_case(120, 200, 0, 180, 10, 30);
    skew_case(0, 200, 200, 0, 25, 45);

    link_period = 2000;
    skew_case(200, 0, 150, 60, 20, 40);
    link_period = 1003;

    // -------------------------------------------------------------------------
    // A lane that falls 230 cycles behind is late
    // -------------------------------------------------------------------------

    start_case(0, 10, 0, 20);
    random_low = 10;
    run_frames(2.0);
    stall_request[2] = 230;
    run_frames(5.0);
    report_case("lane 2 falls 230 cycles behind");
    expect_events("late lane", third, none, none);
    expect_frames("late lane", 4'b1011, 3);

    // -------------------------------------------------------------------------
    // Overflow under a long stop of the output
    // -------------------------------------------------------------------------

    start_case(50, 0, 100, 20);
    random_low = 0;
    run_frames(2.2);
    stop_output = 1'b1;
    repeat (600) @(posedge core_clk);
    stop_output = 1'b0;
    run_frames(4.0);
    report_case("output stopped for 600 cycles");
    expect_events("overflow", none, all, none);
    expect_frames("overflow", 4'b1111, 4);

    // -------------------------------------------------------------------------
    // Lock loss leaves at once, relock joins a later frame
    // -------------------------------------------------------------------------

    start_case(0, 60, 30, 90);
    random_low = 20;
    run_frames(2.5);
    lane_locked[1] = 1'b0;
    run_frames(1.5);
    lane_locked[1] = 1'b1;
    run_frames(3.0);
    report_case("lane 1 loses lock");
    expect_events("lock loss", none, none, second);
    expect_frames("lock loss", 4'b1101, 1);
    expect_frames("lock loss", 4'b1111, 3);

    // -------------------------------------------------------------------------
    // A disabled lane leaves at the next frame start, without a late count
    // -------------------------------------------------------------------------

    start_case(30, 0, 0, 150);
    random_low = 10;
    run_frames(2.5);
    lane_enable[3] = 1'b0;
    run_frames(2.0);
    lane_enable[3] = 1'b1;
    run_frames(3.0);
    report_case("lane 3 disabled for two frames");
    expect_events("disable", none, none, none);
    expect_frames("disable", 4'b0111, 2);
    expect_frames("disable", 4'b1111, 4);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "deskew_reader: %0d failures", errors);
    end
    $finish;
  end

  initial begin
    #400ms;
    $display("BENCH FAIL");
    $fatal(1, "deskew_reader: timeout");
  end

endmodule
