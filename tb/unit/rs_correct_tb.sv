// -----------------------------------------------------------------------------
// rs_correct_tb.sv
// Unit testbench for rs_chien with rs_correct
// -----------------------------------------------------------------------------

module rs_correct_tb;
  import mangerton_pkg::*;

  localparam int MAX_CODEWORDS = 512;
  localparam int MAX_WORDS     = MAX_CODEWORDS * CODEWORD_CYCLES;
  localparam int MAX_PLAYS     = 1024;
  localparam int CONFIGS       = 4;              // FORNEY_UNITS = 2, 3, 4 and 5
  localparam int RING          = 32;
  localparam int EVENT_WINDOW  = 8;
  localparam int TIMEOUT       = 400000;
  localparam int REPORT_LIMIT  = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int ones(input logic [SYMBOLS-1:0] mask);
    int count;
    count = 0;
    for (int j = 0; j < SYMBOLS; j++) begin
      count += int'(mask[j]);
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [3:0]                          codeword_length        [MAX_CODEWORDS];
  logic [3:0]                          codeword_corrected     [MAX_CODEWORDS];
  logic                                codeword_uncorrectable [MAX_CODEWORDS];
  logic [(T_CORRECT+1)*SYMBOL_BITS-1:0] codeword_lambda        [MAX_CODEWORDS];
  logic [T_CORRECT*SYMBOL_BITS-1:0]     codeword_omega         [MAX_CODEWORDS];
  logic [WORD_BITS-1:0]                word_received          [MAX_WORDS];
  logic [SYMBOLS-1:0]                  word_root              [MAX_WORDS];
  logic [WORD_BITS-1:0]                word_omega             [MAX_WORDS];
  logic [WORD_BITS-1:0]                word_lambda_odd        [MAX_WORDS];
  logic [WORD_BITS-1:0]                word_corrected         [MAX_WORDS];
  int                                  codeword_count = 0;

  task automatic read_vectors(input string path);
    int         file;
    int         records;
    int         fields;
    int         index;
    int         word;
    int         total;
    string      line;
    string      keyword;
    logic [9:0] symbol [15];
    logic [3:0] length;
    logic [3:0] corrected;
    logic       uncorrectable;
    logic [4:0] mask;
    logic [WORD_BITS-1:0] received_lanes;
    logic [WORD_BITS-1:0] omega_lanes;
    logic [WORD_BITS-1:0] odd_lanes;
    logic [WORD_BITS-1:0] corrected_lanes;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    records = 0;
    total   = -1;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ((line.len() == 0) || (line.substr(0, 0) == "#")) begin
        continue;
      end
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "codeword") begin
        fields = $sscanf(line, "codeword %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         index, length, corrected, uncorrectable,
                         symbol[0], symbol[1], symbol[2], symbol[3], symbol[4],
                         symbol[5], symbol[6], symbol[7], symbol[8], symbol[9],
                         symbol[10], symbol[11], symbol[12], symbol[13], symbol[14]);
        if ((fields != 19) || (index != codeword_count) || (codeword_count >= MAX_CODEWORDS)) begin
          fail({"bad codeword record: ", line});
          break;
        end
        if (corrected > 4'(T_CORRECT)) begin
          fail({"corrected count above 7: ", line});
        end
        codeword_length[codeword_count]        = length;
        codeword_corrected[codeword_count]     = corrected;
        codeword_uncorrectable[codeword_count] = uncorrectable;
        for (int k = 0; k <= T_CORRECT; k++) begin
          codeword_lambda[codeword_count][SYMBOL_BITS*k +: SYMBOL_BITS] = symbol[k];
        end
        for (int k = 0; k < T_CORRECT; k++) begin
          codeword_omega[codeword_count][SYMBOL_BITS*k +: SYMBOL_BITS] = symbol[T_CORRECT+1+k];
        end
        codeword_count++;
        records++;
      end else if (keyword == "word") begin
        fields = $sscanf(line, "word %h %h %h %h %h %h",
                         word, received_lanes, mask, omega_lanes, odd_lanes, corrected_lanes);
        if ((fields != 6) || (codeword_count == 0) || (word >= CODEWORD_CYCLES)) begin
          fail({"bad word record: ", line});
          break;
        end
        index                  = (codeword_count - 1) * CODEWORD_CYCLES + word;
        word_received[index]   = received_lanes;
        word_root[index]       = mask;
        word_omega[index]      = omega_lanes;
        word_lambda_odd[index] = odd_lanes;
        word_corrected[index]  = corrected_lanes;
        records++;
      end else if (keyword == "end") begin
        void'($sscanf(line, "end %h", total));
        break;
      end else begin
        fail({"unknown record: ", line});
        break;
      end
    end
    $fclose(file);
    if (total != records) begin
      fail($sformatf("%s holds %0d records, its end record says %0d", path, records, total));
    end
    if (codeword_count == 0) begin
      fail({"no codewords in ", path});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Play list
  // ---------------------------------------------------------------------------

  // Every codeword in file order with short gaps, then the codewords with
  // the most roots at the end and at the start back to back. Last come
  // codewords replayed with words 10 to 19 invalid, or with a length that
  // the solver did not give: L > 7 must leave the words as received, and a
  // root count other than L flags the codeword but keeps its corrections.
  localparam int DROP_FIRST = 10;
  localparam int DROP_LAST  = 19;

  typedef enum int {
    PLAY_NORMAL,
    PLAY_DROP,
    PLAY_LENGTH
  } play_kind_t;

  int         play_codeword [MAX_PLAYS];
  int         play_gap      [MAX_PLAYS];
  play_kind_t play_kind     [MAX_PLAYS];
  logic [3:0] play_length   [MAX_PLAYS];
  int         play_count = 0;

  task automatic add_play(input int codeword, input int gap, input play_kind_t kind, input logic [3:0] length);
    play_codeword[play_count] = codeword;
    play_gap[play_count]      = gap;
    play_kind[play_count]     = kind;
    play_length[play_count]   = length;
    play_count++;
  endtask

  function automatic bit play_long(input int play);
    return play_length[play] > 4'(T_CORRECT);
  endfunction

  function automatic logic [2:0] play_corrected(input int play);
    if (play_kind[play] != PLAY_LENGTH) begin
      return codeword_corrected[play_codeword[play]][2:0];
    end
    return play_long(play) ? 3'd0 : codeword_corrected[play_codeword[play]][2:0];
  endfunction

  function automatic bit play_uncorrectable(input int play);
    if (play_kind[play] != PLAY_LENGTH) begin
      return codeword_uncorrectable[play_codeword[play]];
    end
    return play_long(play) || (play_length[play] != codeword_corrected[play_codeword[play]]);
  endfunction

  task automatic build_plays();
    int tail_best;
    int head_best;
    int drop_best;
    int tail_most;
    int head_most;
    int tail_roots;
    int head_roots;
    int drop_roots;
    int base;
    tail_best = -1;
    head_best = -1;
    drop_best = -1;
    tail_most = -1;
    head_most = -1;
    for (int c = 0; c < codeword_count; c++) begin
      add_play(c, (c % 9 == 8) ? 5 + c % 13 : 0, PLAY_NORMAL, codeword_length[c]);
    end
    for (int c = 0; c < codeword_count; c++) begin
      if ((codeword_length[c] > 4'(T_CORRECT)) || codeword_uncorrectable[c]) begin
        continue;
      end
      base       = c * CODEWORD_CYCLES;
      tail_roots = ones(word_root[base + CODEWORD_CYCLES - 2]) + ones(word_root[base + CODEWORD_CYCLES - 1]);
      head_roots = ones(word_root[base]) + ones(word_root[base + 1]);
      drop_roots = 0;
      for (int w = DROP_FIRST; w <= DROP_LAST; w++) begin
        drop_roots += ones(word_root[base + w]);
      end
      if (tail_roots > tail_most) begin
        tail_best = c;
        tail_most = tail_roots;
      end
      if (head_roots > head_most) begin
        head_best = c;
        head_most = head_roots;
      end
      if ((drop_best < 0) && (drop_roots > 0) && (int'(codeword_corrected[c]) > drop_roots)) begin
        drop_best = c;
      end
    end
    if ((tail_most < T_CORRECT) || (head_most < T_CORRECT) || (drop_best < 0)) begin
      fail("vectors lack the boundary and invalid-word cases");
      return;
    end
    $display("boundary codewords %0d then %0d, invalid words in codeword %0d", tail_best, head_best, drop_best);
    for (int i = 0; i < 3; i++) begin
      add_play(tail_best, 0, PLAY_NORMAL, codeword_length[tail_best]);
      add_play(head_best, 0, PLAY_NORMAL, codeword_length[head_best]);
    end
    add_play(drop_best, 0, PLAY_DROP, codeword_length[drop_best]);
    add_play(tail_best, 0, PLAY_LENGTH, 4'(T_CORRECT + 1));
    add_play(head_best, 0, PLAY_LENGTH, 4'(2 * T_CORRECT));
    add_play(tail_best, 0, PLAY_LENGTH, 4'(T_CORRECT - 1));
    add_play(drop_best, 0, PLAY_LENGTH, codeword_length[drop_best] + 4'd1);
    add_play(tail_best, 0, PLAY_NORMAL, codeword_length[tail_best]);
  endtask

  // ---------------------------------------------------------------------------
  // Chien and evaluators under test
  // ---------------------------------------------------------------------------

  logic                                load = 1'b0;
  logic [(T_CORRECT+1)*SYMBOL_BITS-1:0] lambda;
  logic [T_CORRECT*SYMBOL_BITS-1:0]     omega;
  logic [3:0]                          length;
  logic                                eval_valid;
  logic                                eval_first;
  logic                                eval_last;
  logic [SYMBOLS-1:0]                  root;
  logic [WORD_BITS-1:0]                omega_value;
  logic [WORD_BITS-1:0]                lambda_odd_value;
  logic [3:0]                          eval_length;

  logic                                in_valid = 1'b0;
  logic [WORD_BITS-1:0]                in_data = '0;
  logic                                in_first = 1'b0;
  logic                                in_last = 1'b0;
  logic                                in_frame_start = 1'b0;

  rs_chien u_chien (
    .clk              (clk),
    .reset            (reset),
    .load             (load),
    .lambda           (lambda),
    .omega            (omega),
    .length           (length),
    .eval_valid       (eval_valid),
    .eval_first       (eval_first),
    .eval_last        (eval_last),
    .root             (root),
    .omega_value      (omega_value),
    .lambda_odd_value (lambda_odd_value),
    .eval_length      (eval_length)
  );

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Expected output by input cycle
  bit                   expect_valid       [RING];
  logic [WORD_BITS-1:0] expect_data        [RING];
  bit                   expect_first       [RING];
  bit                   expect_last        [RING];
  bit                   expect_frame_start [RING];

  int load_cycle  [MAX_PLAYS];
  int plays_issued = 0;
  int drive_start = -1;
  bit drive_done = 1'b0;

  task automatic drive_idle();
    int slot;
    slot                     = cycle % RING;
    in_valid                 = 1'b0;
    in_data                  = {$urandom, $urandom};
    in_first                 = 1'($urandom);
    in_last                  = 1'($urandom);
    in_frame_start           = 1'($urandom);
    expect_valid[slot]       = 1'b0;
    expect_data[slot]        = in_data;
    expect_first[slot]       = in_first;
    expect_last[slot]        = in_last;
    expect_frame_start[slot] = in_frame_start;
  endtask

  // Planted fault for the assertion self-test: delayed words a cycle late
  int plant_delay = $test$plusargs("plant_late_word") ? 1 : 0;

  // The delayed word of word w is presented CHIEN_LATENCY + w cycles after
  // its load, as in the link.
  initial begin
    int pending [$];
    int word_cycle;
    int next_load;
    int play;
    int slot;
    int index;
    int w;

    wait ((play_count > 0) && !reset);
    @(negedge clk);
    drive_start = cycle;
    next_load   = cycle + 8;
    play        = 0;
    while ((play < play_count) || (pending.size() > 0)) begin
      load = 1'b0;
      if ((play < play_count) && (cycle == next_load)) begin
        load               = 1'b1;
        lambda             = codeword_lambda[play_codeword[play]];
        omega              = codeword_omega[play_codeword[play]];
        length             = play_length[play];
        load_cycle[play]   = cycle;
        plays_issued       = play + 1;
        pending.push_back(play);
        next_load          = cycle + CODEWORD_CYCLES + play_gap[play];
        play++;
      end
      drive_idle();
      if (pending.size() > 0) begin
        word_cycle = load_cycle[pending[0]] + CHIEN_LATENCY + plant_delay;
        if (cycle >= word_cycle) begin
          w     = cycle - word_cycle;
          index = play_codeword[pending[0]] * CODEWORD_CYCLES + w;
          slot  = cycle % RING;
          if (!((play_kind[pending[0]] == PLAY_DROP) && (w >= DROP_FIRST) && (w <= DROP_LAST))) begin
            in_valid           = 1'b1;
            in_data            = word_received[index];
            expect_valid[slot] = 1'b1;
            expect_data[slot]  = play_long(pending[0]) ? word_received[index] : word_corrected[index];
          end
          in_first                 = (w == 0);
          in_last                  = (w == CODEWORD_CYCLES - 1);
          in_frame_start           = (w == 0) && (pending[0] % FRAME_CODEWORDS == 0);
          expect_first[slot]       = in_first;
          expect_last[slot]        = in_last;
          expect_frame_start[slot] = in_frame_start;
          if (w == CODEWORD_CYCLES - 1) begin
            void'(pending.pop_front());
          end
        end
      end
      @(negedge clk);
    end
    repeat (FORNEY_LATENCY + 4 + EVENT_WINDOW + 4) begin
      drive_idle();
      @(negedge clk);
    end
    drive_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Chien check
  // ---------------------------------------------------------------------------

  int chien_words = 0;

  always @(posedge clk) begin
    if (!reset && eval_valid) begin
      int play;
      int index;
      int w;
      play = 0;
      while ((play + 1 < plays_issued) && (load_cycle[play + 1] + CHIEN_LATENCY <= cycle)) begin
        play++;
      end
      w = cycle - load_cycle[play] - CHIEN_LATENCY;
      if ((w < 0) || (w >= CODEWORD_CYCLES)) begin
        fail("Chien result outside a sweep");
      end else begin
        index = play_codeword[play] * CODEWORD_CYCLES + w;
        chien_words++;
        if ((root !== word_root[index]) || (omega_value !== word_omega[index]) ||
            (lambda_odd_value !== word_lambda_odd[index]) || (eval_first !== (w == 0)) ||
            (eval_last !== (w == CODEWORD_CYCLES - 1)) || (eval_length !== play_length[play])) begin
          fail($sformatf("play %0d word %0d: Chien root %b omega %h lambda_odd %h length %h",
                         play, w, root, omega_value, lambda_odd_value, eval_length));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Correction units and checks
  // ---------------------------------------------------------------------------

  int words_checked [CONFIGS];
  int events_seen   [CONFIGS];

  for (genvar u = 0; u < CONFIGS; u++) begin : g_config
    localparam int UNITS   = u + 2;
    localparam int QUEUE   = (UNITS == SYMBOLS) ? 0 : ((T_CORRECT + UNITS - 1) / UNITS - 1);
    localparam int LATENCY = FORNEY_LATENCY + QUEUE + 1;

    logic                 out_valid;
    logic [WORD_BITS-1:0] out_data;
    logic                 out_first;
    logic                 out_last;
    logic                 out_frame_start;
    logic                 event_valid;
    logic [2:0]           event_corrected;
    logic                 event_uncorrectable;

    rs_correct #(
      .FORNEY_UNITS (UNITS)
    ) u_correct (
      .clk                 (clk),
      .reset               (reset),
      .eval_valid          (eval_valid),
      .eval_first          (eval_first),
      .eval_last           (eval_last),
      .root                (root),
      .omega_value         (omega_value),
      .lambda_odd_value    (lambda_odd_value),
      .eval_length         (eval_length),
      .in_valid            (in_valid),
      .in_data             (in_data),
      .in_first            (in_first),
      .in_last             (in_last),
      .in_frame_start      (in_frame_start),
      .out_valid           (out_valid),
      .out_data            (out_data),
      .out_first           (out_first),
      .out_last            (out_last),
      .out_frame_start     (out_frame_start),
      .event_valid         (event_valid),
      .event_corrected     (event_corrected),
      .event_uncorrectable (event_uncorrectable)
    );

    int next_event = 0;

    always @(posedge clk) begin
      if (!reset && (drive_start >= 0) && (cycle >= drive_start + LATENCY)) begin
        int slot;
        slot = (cycle - LATENCY) % RING;
        words_checked[u]++;
        if ((out_valid !== expect_valid[slot]) || (out_data !== expect_data[slot]) ||
            (out_first !== expect_first[slot]) || (out_last !== expect_last[slot]) ||
            (out_frame_start !== expect_frame_start[slot])) begin
          fail($sformatf("%0d units: out %b %h %b%b%b, expected %b %h %b%b%b", UNITS,
                         out_valid, out_data, out_first, out_last, out_frame_start,
                         expect_valid[slot], expect_data[slot], expect_first[slot],
                         expect_last[slot], expect_frame_start[slot]));
        end
      end
    end

    // The event must come at or after the last word leaves, within the window
    always @(posedge clk) begin
      if (!reset) begin
        int earliest;
        if (next_event < plays_issued) begin
          earliest = load_cycle[next_event] + CHIEN_LATENCY + CODEWORD_CYCLES - 1 + LATENCY;
          if (event_valid === 1'b1) begin
            events_seen[u]++;
            if (cycle < earliest) begin
              fail($sformatf("%0d units: event of play %0d before its last word", UNITS, next_event));
            end else if ((event_corrected !== play_corrected(next_event)) ||
                         (event_uncorrectable !== play_uncorrectable(next_event))) begin
              fail($sformatf("%0d units: play %0d event %0d %b, expected %0d %b", UNITS, next_event,
                             event_corrected, event_uncorrectable,
                             play_corrected(next_event), play_uncorrectable(next_event)));
            end
            next_event <= next_event + 1;
          end else if (cycle > earliest + EVENT_WINDOW) begin
            fail($sformatf("%0d units: no event for play %0d", UNITS, next_event));
            next_event <= next_event + 1;
          end
        end else if (event_valid !== 1'b0) begin
          fail($sformatf("%0d units: event with no codeword", UNITS));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string directory;
    int    expected_words;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    for (int i = 0; i < CONFIGS; i++) begin
      words_checked[i] = 0;
      events_seen[i]   = 0;
    end
    read_vectors({directory, "/correct.vec"});
    if (errors == 0) begin
      build_plays();
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    if (play_count == 0) begin
      drive_done = 1'b1;
    end
    fork
      wait (drive_done);
      repeat (TIMEOUT) @(posedge clk);
    join_any
    if (!drive_done) begin
      fail("timeout");
    end
    if (chien_words != play_count * CODEWORD_CYCLES) begin
      fail($sformatf("%0d Chien words checked, expected %0d", chien_words, play_count * CODEWORD_CYCLES));
    end
    expected_words = play_count * CODEWORD_CYCLES;
    for (int i = 0; i < CONFIGS; i++) begin
      $display("%0d units: %0d output words checked, %0d events", i + 2, words_checked[i], events_seen[i]);
      if ((events_seen[i] != play_count) || (words_checked[i] < expected_words)) begin
        fail($sformatf("%0d units: %0d events for %0d codewords", i + 2, events_seen[i], play_count));
      end
    end
    $display("codewords %0d, plays %0d, mismatches %0d", codeword_count, play_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
