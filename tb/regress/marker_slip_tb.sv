// -----------------------------------------------------------------------------
// marker_slip_tb.sv
// Marker lock after a symbol slip
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module marker_slip_tb;

  import mangerton_pkg::*;

  localparam int LANE          = 2;
  localparam int PERIOD        = 1000;
  localparam int FRAME_SYMBOLS = FRAME_CYCLES * SYMBOLS;
  localparam int IDLE_CYCLES   = 50;
  localparam int LEAD_WORDS    = 20;
  localparam int SLIP_AFTER    = 550;
  localparam int MARKERS       = 5;
  localparam int MAX_SLIP      = 4;

  // ---------------------------------------------------------------------------
  // Clock and device
  // ---------------------------------------------------------------------------

  logic                   clk       = 1'b0;
  logic                   reset     = 1'b1;
  logic [WORD_BITS-1:0]   phy_data  = '0;
  logic                   phy_valid = 1'b0;
  logic                   word_valid;
  logic [WORD_BITS-1:0]   word_data;
  logic                   word_first;
  logic                   word_last;
  logic                   word_frame_start;
  logic                   locked;
  logic                   lane_mismatch;
  logic [SYMBOL_BITS-1:0] lane_seen;

  always #(PERIOD / 2) clk = !clk;

  marker_lock #(
    .LANE (LANE)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .phy_data         (phy_data),
    .phy_valid        (phy_valid),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_frame_start (word_frame_start),
    .locked           (locked),
    .lane_mismatch    (lane_mismatch),
    .lane_seen        (lane_seen)
  );

  // ---------------------------------------------------------------------------
  // Symbol stream
  // ---------------------------------------------------------------------------

  // Frame f starts at symbol first_marker + f * FRAME_SYMBOLS. Payload symbols
  // are drawn from values that no marker symbol takes, so that no window can
  // hold a false marker.
  longint unsigned random_state;
  int              first_marker;

  function automatic logic [SYMBOL_BITS-1:0] marker_symbol(int index);
    case (index)
      0:       return MARKER_0;
      1:       return MARKER_1;
      2:       return MARKER_2;
      3:       return MARKER_3;
      default: return SYMBOL_BITS'(LANE);
    endcase
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] payload_symbol();
    logic [SYMBOL_BITS-1:0] value;
    do begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      value = SYMBOL_BITS'(random_state >> 20);
    end while (value == MARKER_0 || value == MARKER_1 || value == MARKER_2 || value == MARKER_3
               || value == SYMBOL_BITS'(LANE));
    return value;
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] stream_symbol(int position);
    int place;
    if (position >= first_marker) begin
      place = (position - first_marker) % FRAME_SYMBOLS;
      if (place < SYMBOLS)
        return marker_symbol(place);
    end
    return payload_symbol();
  endfunction

  // ---------------------------------------------------------------------------
  // One case
  // ---------------------------------------------------------------------------

  // The first marker starts at symbol 'offset' of a word, and 'slip' symbols
  // are lost (positive) or gained (negative) once, SLIP_AFTER cycles after
  // it. The result is the lock cycle less the cycle in which the word with
  // the first symbol of marker 'reference' was driven, or -1 without a lock.
  task automatic run_case(input int offset, input int slip, input int reference, output int latency,
                          output int lock_marker);
    int position;
    int cycle;
    int lock_cycle;
    int first_word_cycle [MARKERS];
    int marker_start;
    int slip_cycle;

    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(offset + 8) << 32) ^ 64'(slip + 8);
    first_marker = LEAD_WORDS * SYMBOLS + offset;
    position     = 0;
    lock_cycle   = -1;
    slip_cycle   = -1;
    foreach (first_word_cycle[m])
      first_word_cycle[m] = -1;

    @(negedge clk);
    reset     = 1'b1;
    phy_valid = 1'b0;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);

    for (cycle = 0; cycle < (MARKERS - 1) * FRAME_CYCLES + LEAD_WORDS + 100; cycle++) begin
      logic [WORD_BITS-1:0] word;

      for (int s = 0; s < SYMBOLS; s++)
        word[SYMBOL_BITS*s +: SYMBOL_BITS] = stream_symbol(position + s);

      for (int m = 0; m < MARKERS; m++) begin
        marker_start = first_marker + m * FRAME_SYMBOLS;
        if (marker_start >= position && marker_start < position + SYMBOLS)
          first_word_cycle[m] = cycle;
      end

      // Driven and sampled between the edges
      @(negedge clk);
      if (locked && lock_cycle < 0)
        lock_cycle = cycle;
      phy_data  = word;
      phy_valid = 1'b1;

      if (first_word_cycle[0] >= 0 && slip_cycle < 0 && cycle == first_word_cycle[0] + SLIP_AFTER) begin
        slip_cycle = cycle;
        position   = position + SYMBOLS + slip;
      end else begin
        position = position + SYMBOLS;
      end
    end

    @(negedge clk);
    phy_valid = 1'b0;
    repeat (5) @(posedge clk);

    lock_marker = -1;
    latency     = -1;
    if (lock_cycle >= 0) begin
      latency = lock_cycle - first_word_cycle[reference];
      for (int m = 0; m < MARKERS; m++)
        if (first_word_cycle[m] >= 0 && lock_cycle >= first_word_cycle[m])
          lock_marker = m;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // Without a slip the link locks on the second marker. After a slip the
  // second and third markers are the first pair one frame apart at one
  // offset, so the link must lock on the third, as late after it as it locks
  // after the second without a slip.
  initial begin
    int reference_latency;
    int latency;
    int lock_marker;
    int misses;
    int cases;

    misses = 0;
    cases  = 0;

    run_case(0, 0, 1, reference_latency, lock_marker);
    $display("no slip, offset 0: locked on marker %0d, %0d cycles after its first word", lock_marker + 1,
             reference_latency);
    if (lock_marker != 1 || reference_latency < 0)
      $fatal(1, "BENCH FAIL: without a slip the link did not lock on the second marker");

    for (int offset = 0; offset < SYMBOLS; offset++) begin
      run_case(offset, 0, 1, latency, lock_marker);
      cases++;
      if (lock_marker != 1 || latency != reference_latency) begin
        misses++;
        $display("MISS offset %0d, no slip: locked on marker %0d, %0d cycles after the second", offset,
                 lock_marker + 1, latency);
      end

      for (int slip = -MAX_SLIP; slip <= MAX_SLIP; slip++) begin
        if (slip == 0)
          continue;
        run_case(offset, slip, 2, latency, lock_marker);
        cases++;
        if (lock_marker != 2 || latency != reference_latency) begin
          misses++;
          $display("MISS offset %0d, %0d symbols %s: locked on marker %0d, expected the third, %0d cycles after it",
                   offset, slip < 0 ? -slip : slip, slip < 0 ? "gained" : "lost", lock_marker + 1, latency);
        end
      end
    end

    $display("%0d cases, %0d locked late or early", cases, misses);
    if (misses != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

endmodule
