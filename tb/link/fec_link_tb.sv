// -----------------------------------------------------------------------------
// fec_link_tb.sv
// Link testbench: lock, payload, health events, latency
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module fec_link_tb;

  import mangerton_pkg::*;

  localparam int LANE          = 1;
  localparam int LATENCY_LIMIT = 224;
  localparam int RESET_CYCLES  = 10;
  localparam int STREAM_START  = 20;
  localparam int DRAIN_CYCLES  = 600;
  localparam int PRINT_LIMIT   = 20;

  // A written word is read back no sooner than a pointer synchronizer allows
  localparam int READ_WAIT     = 4;
  localparam int QUEUE_LIMIT   = 200;

  // An event or frame start is matched to the latest one sent this far back
  localparam int MATCH_FROM    = 120;
  localparam int MATCH_TO      = LATENCY_LIMIT;

  localparam int CASE_ENTRIES  = 1 << 17;
  localparam int QUEUE_ENTRIES = 1 << 15;
  localparam int MAX_FRAMES    = 64;
  localparam int MAX_CODEWORDS = MAX_FRAMES * FRAME_CODEWORDS;
  localparam int MAX_LOCKS     = 16;

  localparam logic [63:0] MAGIC = 64'h4C494E4B;

  localparam int NOT_WRITTEN = 0;
  localparam int WHOLE       = 1;
  localparam int CUT_SHORT   = 2;

  localparam int LOCK_AT_MARKER  = 1;
  localparam int LOSS_AT_INVALID = 3;

  // ---------------------------------------------------------------------------
  // Clocks and device
  // ---------------------------------------------------------------------------

  // Periods in ps from plusargs in ns, set before any process starts
  function automatic int period_arg(string name, real default_period);
    real period;
    if (!$value$plusargs({name, "=%f"}, period))
      period = default_period;
    return int'(1000.0 * period);
  endfunction

  int   link_period = period_arg("link_period_ns", 1.0);
  int   core_period = period_arg("period_ns", 0.97);
  logic link_clk    = 1'b0;
  logic core_clk    = 1'b0;
  int   cycle;

  always #(link_period / 2) link_clk = !link_clk;
  always #(core_period / 2) core_clk = !core_clk;

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
  end

  logic                   link_reset = 1'b1;
  logic [WORD_BITS-1:0]   phy_data   = '0;
  logic                   phy_valid  = 1'b0;
  logic                   read_enable = 1'b0;
  logic [DESKEW_ADDR-1:0] read_address;
  logic [63:0]            read_data;
  logic [9:0]             write_pointer_gray;
  logic [9:0]             frame_start_pointer;
  logic                   frame_start_toggle;
  logic                   event_toggle;
  logic [2:0]             event_corrected;
  logic                   event_uncorrectable;
  logic                   locked;
  logic                   lane_mismatch;
  logic [SYMBOL_BITS-1:0] lane_seen;

  fec_link #(
    .LANE (LANE)
  ) dut (
    .link_clk            (link_clk),
    .link_reset          (link_reset),
    .phy_data            (phy_data),
    .phy_valid           (phy_valid),
    .core_clk            (core_clk),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .write_pointer_gray  (write_pointer_gray),
    .frame_start_pointer (frame_start_pointer),
    .frame_start_toggle  (frame_start_toggle),
    .event_toggle        (event_toggle),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .locked              (locked),
    .lane_mismatch       (lane_mismatch),
    .lane_seen           (lane_seen)
  );

  // ---------------------------------------------------------------------------
  // Case file
  // ---------------------------------------------------------------------------

  logic [63:0] case_data [CASE_ENTRIES];

  int phy_count;
  int frame_count;
  int codeword_count;
  int lock_count;
  int lane_count;
  int word_count;
  int phy_base;
  int frame_base;
  int codeword_base;
  int lock_base;
  int lane_base;
  int word_base;
  bit case_ready;

  initial begin
    string case_file;

    case_ready = 1'b0;
    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "tests/cases/link_frames.hex";
    end
    $readmemh(case_file, case_data);

    if (case_data[0] !== MAGIC || case_data[7] !== 64'(LANE)) begin
      $fatal(1, "BENCH FAIL: %s is missing or not a link case file", case_file);
    end

    phy_count      = int'(case_data[1]);
    frame_count    = int'(case_data[2]);
    codeword_count = int'(case_data[3]);
    lock_count     = int'(case_data[4]);
    lane_count     = int'(case_data[5]);
    word_count     = int'(case_data[6]);

    phy_base      = 8;
    frame_base    = phy_base + phy_count;
    codeword_base = frame_base + 4 * frame_count;
    lock_base     = codeword_base + 4 * codeword_count;
    lane_base     = lock_base + 3 * lock_count;
    word_base     = lane_base + 3 * lane_count;

    if (word_base + word_count > CASE_ENTRIES || frame_count > MAX_FRAMES ||
        codeword_count > MAX_CODEWORDS || lock_count > MAX_LOCKS) begin
      $fatal(1, "BENCH FAIL: case file larger than the testbench tables");
    end
    if (case_data[word_base + word_count - 1] === 64'bx) begin
      $fatal(1, "BENCH FAIL: case file ends early");
    end
    case_ready = 1'b1;
  end

  function automatic int frame_field(int frame, int field);
    return int'(case_data[frame_base + 4 * frame + field]);
  endfunction

  function automatic int codeword_field(int codeword, int field);
    return int'(case_data[codeword_base + 4 * codeword + field]);
  endfunction

  // Cycle in which PHY word k sits in the input register
  function automatic int input_cycle(int phy_index);
    return STREAM_START + phy_index;
  endfunction

  function automatic int symbol_input_cycle(int frame, int data_symbol);
    int stream_index;
    stream_index = frame_field(frame, 0) + CODE_SYMBOLS * (data_symbol / DATA_SYMBOLS)
                 + data_symbol % DATA_SYMBOLS;
    return input_cycle(stream_index / SYMBOLS);
  endfunction

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Word k is driven in the cycle before it is captured
  always @(negedge link_clk) begin
    int phy_index;

    link_reset <= cycle < RESET_CYCLES;
    phy_index = cycle + 1 - STREAM_START;
    if (case_ready && phy_index >= 0 && phy_index < phy_count) begin
      phy_data  <= case_data[phy_base + phy_index][WORD_BITS-1:0];
      phy_valid <= case_data[phy_base + phy_index][WORD_BITS];
    end else begin
      phy_data  <= '0;
      phy_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lock and lane
  // ---------------------------------------------------------------------------

  int lock_next;
  bit expected_locked;
  int lane_next;
  int expected_lane;
  bit expected_mismatch;

  function automatic int lock_change_cycle(int event_index);
    int phy_index;
    int kind;
    phy_index = int'(case_data[lock_base + 3 * event_index]);
    kind      = int'(case_data[lock_base + 3 * event_index + 1]);
    return input_cycle(phy_index) + ((kind == LOSS_AT_INVALID) ? 1 : 2);
  endfunction

  always @(negedge link_clk) begin
    if (case_ready && cycle > RESET_CYCLES) begin
      if (lock_next < lock_count && lock_change_cycle(lock_next) == cycle) begin
        expected_locked = int'(case_data[lock_base + 3 * lock_next + 1]) == LOCK_AT_MARKER;
        lock_next++;
      end
      if (lane_next < lane_count && input_cycle(int'(case_data[lane_base + 3 * lane_next])) + 2 == cycle) begin
        expected_lane     = int'(case_data[lane_base + 3 * lane_next + 1]);
        expected_mismatch = expected_lane != LANE;
        lane_next++;
      end

      if (locked !== expected_locked) begin
        fail($sformatf("locked %b, expected %b", locked, expected_locked));
      end
      if (lane_seen !== SYMBOL_BITS'(expected_lane)) begin
        fail($sformatf("lane_seen %0d, expected %0d", lane_seen, expected_lane));
      end
      if (lane_mismatch !== expected_mismatch) begin
        fail($sformatf("lane_mismatch %b with lane %0d", lane_mismatch, expected_lane));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer writes, seen through the pointers
  // ---------------------------------------------------------------------------

  logic [63:0] queue_data    [QUEUE_ENTRIES];
  int          queue_address [QUEUE_ENTRIES];
  int          queue_ready   [QUEUE_ENTRIES];
  int          queue_head;
  int          queue_tail;

  int frame_words   [MAX_FRAMES];
  int frame_worst   [MAX_FRAMES];
  bit frame_started [MAX_FRAMES];
  int current_frame;
  int current_word;
  int written_count;

  logic [9:0] last_gray;
  logic       last_frame_toggle;
  logic [9:0] last_frame_pointer;

  function automatic logic [9:0] gray_to_binary(logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic int frame_sent_before(int now);
    int found;
    found = -1;
    for (int f = 0; f < frame_count; f++) begin
      int marker_cycle;
      marker_cycle = input_cycle(frame_field(f, 0) / SYMBOLS);
      if (now - marker_cycle >= 0 && now - marker_cycle <= MATCH_TO) begin
        found = f;
      end
    end
    return found;
  endfunction

  task automatic take_write(int now);
    logic [9:0] count;
    int         write_cycle;
    int         word_index;
    int         latency;
    int         first_symbol;

    count       = gray_to_binary(write_pointer_gray);
    write_cycle = now - 1;

    if (((write_pointer_gray ^ last_gray) & ((write_pointer_gray ^ last_gray) - 1'b1)) != '0) begin
      fail($sformatf("Gray pointer %h -> %h changes more than one bit", last_gray, write_pointer_gray));
    end
    if (count != 10'(written_count + 1)) begin
      fail($sformatf("write count %0d, expected %0d", count, written_count + 1));
    end
    written_count++;

    // A frame's first word flips the toggle with its own pointer update
    if (frame_start_toggle !== last_frame_toggle) begin
      int frame;
      frame = frame_sent_before(now);
      if (frame_start_pointer !== 10'(written_count - 1)) begin
        fail($sformatf("frame_start_pointer %0d, expected %0d", frame_start_pointer, written_count - 1));
      end
      if (frame_start_pointer !== last_frame_pointer) begin
        fail("frame_start_pointer changed in the cycle its toggle flipped");
      end
      if (frame < 0 || frame_field(frame, 1) == NOT_WRITTEN || frame_started[frame]) begin
        fail($sformatf("frame start with no frame due (frame %0d)", frame));
        current_frame = -1;
      end else begin
        current_frame        = frame;
        frame_started[frame] = 1'b1;
      end
      current_word = 0;
    end

    if (current_frame < 0) begin
      fail("payload word written outside a frame");
      return;
    end

    word_index = current_word;
    current_word++;
    frame_words[current_frame]++;
    if (word_index >= FRAME_WORDS) begin
      fail($sformatf("frame %0d longer than %0d words", current_frame, FRAME_WORDS));
      return;
    end

    // The word's earliest symbol that ends in it sets its latency
    first_symbol = (64 * word_index) / SYMBOL_BITS;
    latency      = write_cycle - symbol_input_cycle(current_frame, first_symbol);
    if (latency > frame_worst[current_frame]) begin
      frame_worst[current_frame] = latency;
    end

    if (queue_tail - queue_head >= QUEUE_LIMIT) begin
      fail("reader fell behind the writer");
    end
    queue_data[queue_tail]    = case_data[word_base + frame_field(current_frame, 2) + word_index];
    queue_address[queue_tail] = int'(count - 1'b1) % DESKEW_DEPTH;
    queue_ready[queue_tail]   = now + READ_WAIT;
    queue_tail++;
  endtask

  always @(negedge link_clk) begin
    if (case_ready && cycle == RESET_CYCLES + 1) begin
      current_frame = -1;
      last_gray          = write_pointer_gray;
      last_frame_toggle  = frame_start_toggle;
      last_frame_pointer = frame_start_pointer;
    end else if (case_ready && cycle > RESET_CYCLES + 1) begin
      if (write_pointer_gray !== last_gray) begin
        take_write(cycle);
      end else if (frame_start_toggle !== last_frame_toggle) begin
        fail("frame_start_toggle flipped without a write");
      end
      last_gray          = write_pointer_gray;
      last_frame_toggle  = frame_start_toggle;
      last_frame_pointer = frame_start_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side reads
  // ---------------------------------------------------------------------------

  bit          read_pending;
  logic [63:0] read_expected;
  int          read_checked;

  always @(negedge core_clk) begin
    if (read_pending) begin
      if (read_data !== read_expected) begin
        fail($sformatf("buffer word %h, expected %h", read_data, read_expected));
      end
      read_checked++;
    end
    read_pending = 1'b0;
    read_enable  <= 1'b0;
    read_address <= '0;
    if (queue_head < queue_tail && queue_ready[queue_head] <= cycle) begin
      read_enable   <= 1'b1;
      read_address  <= DESKEW_ADDR'(queue_address[queue_head]);
      read_expected = queue_data[queue_head];
      read_pending  = 1'b1;
      queue_head++;
    end
  end

  // ---------------------------------------------------------------------------
  // Health events
  // ---------------------------------------------------------------------------

  logic       last_event_toggle;
  logic [2:0] last_corrected;
  logic       last_uncorrectable;
  bit         codeword_seen [MAX_CODEWORDS];
  int         event_count;

  function automatic int codeword_ended_before(int now);
    int found;
    found = -1;
    for (int c = 0; c < codeword_count; c++) begin
      int age;
      age = now - input_cycle(codeword_field(c, 0));
      if (age > MATCH_FROM && age <= MATCH_TO) begin
        found = c;
      end
    end
    return found;
  endfunction

  always @(negedge link_clk) begin
    if (case_ready && cycle > RESET_CYCLES + 1 && event_toggle !== last_event_toggle) begin
      int codeword;
      codeword = codeword_ended_before(cycle);
      event_count++;
      if (event_corrected !== last_corrected || event_uncorrectable !== last_uncorrectable) begin
        fail("event data changed in the cycle its toggle flipped");
      end
      if (codeword < 0 || codeword_field(codeword, 1) == 0 || codeword_seen[codeword]) begin
        fail($sformatf("event with no codeword due (codeword %0d)", codeword));
      end else begin
        codeword_seen[codeword] = 1'b1;
        if (event_corrected !== 3'(codeword_field(codeword, 2)) ||
            event_uncorrectable !== codeword_field(codeword, 3)) begin
          fail($sformatf("codeword %0d event %0d/%b, expected %0d/%0d", codeword,
                         event_corrected, event_uncorrectable,
                         codeword_field(codeword, 2), codeword_field(codeword, 3)));
        end
      end
    end
    last_event_toggle  = event_toggle;
    last_corrected     = event_corrected;
    last_uncorrectable = event_uncorrectable;
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  initial begin
    int worst;
    int lock_worst [MAX_LOCKS];
    int decoded;

    errors = 0;
    wait (case_ready);
    repeat (STREAM_START + phy_count + DRAIN_CYCLES) @(posedge link_clk);

    decoded = 0;
    for (int c = 0; c < codeword_count; c++) begin
      if (codeword_field(c, 1) != 0) begin
        decoded++;
        if (!codeword_seen[c]) begin
          fail($sformatf("no event for codeword %0d", c));
        end
      end
    end
    if (event_count != decoded) begin
      fail($sformatf("%0d events, expected %0d", event_count, decoded));
    end

    worst = 0;
    for (int l = 0; l < MAX_LOCKS; l++) begin
      lock_worst[l] = -1;
    end
    for (int f = 0; f < frame_count; f++) begin
      int outcome;
      int lock_number;
      outcome     = frame_field(f, 1);
      lock_number = frame_field(f, 3);
      if (outcome == WHOLE) begin
        if (frame_words[f] != FRAME_WORDS) begin
          fail($sformatf("frame %0d wrote %0d words, expected %0d", f, frame_words[f], FRAME_WORDS));
        end
        if (lock_worst[lock_number] < 0) begin
          lock_worst[lock_number] = frame_worst[f];
          $display("lock %0d: decode latency %0d cycles", lock_number, frame_worst[f]);
        end else if (frame_worst[f] != lock_worst[lock_number]) begin
          fail($sformatf("frame %0d latency %0d differs from %0d", f, frame_worst[f], lock_worst[lock_number]));
        end
        if (frame_worst[f] > worst) begin
          worst = frame_worst[f];
        end
      end else if (outcome == CUT_SHORT) begin
        if (!frame_started[f] || frame_words[f] >= FRAME_WORDS) begin
          fail($sformatf("frame %0d should be cut short, wrote %0d words", f, frame_words[f]));
        end
      end else if (frame_started[f]) begin
        fail($sformatf("frame %0d should not be written", f));
      end
    end

    if (queue_head != queue_tail || read_pending) begin
      fail("written words left unread");
    end
    if (lock_next != lock_count || lane_next != lane_count) begin
      fail("lock or lane changes left unchecked");
    end

    $display("%0d payload words read back, %0d events", read_checked, event_count);
    $display("FIGURE decode_latency_cycles %0d", worst);
    if (worst == 0 || worst > LATENCY_LIMIT) begin
      fail($sformatf("decode latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    end

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
