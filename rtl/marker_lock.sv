// -----------------------------------------------------------------------------
// marker_lock.sv
// Marker search, symbol alignment and frame lock
// -----------------------------------------------------------------------------

module marker_lock
  import mangerton_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [WORD_BITS-1:0]   phy_data,
  input  logic                   phy_valid,

  output logic                   word_valid,
  output logic [WORD_BITS-1:0]   word_data,
  output logic                   word_first,
  output logic                   word_last,
  output logic                   word_frame_start,

  output logic                   locked,
  output logic                   lane_mismatch,
  output logic [SYMBOL_BITS-1:0] lane_seen
);

  localparam int LAST_WORD      = CODEWORD_CYCLES - 1;
  localparam int LAST_CODEWORD  = FRAME_CODEWORDS - 1;
  localparam int LOCK_MISSES    = 3;
  localparam int OFFSETS        = 8;

  localparam logic [SYMBOL_BITS-1:0]              LANE_SYMBOL = SYMBOL_BITS'(LANE);
  localparam logic [SYMBOLS-1:0][SYMBOL_BITS-1:0] MARKER      = {LANE_SYMBOL, MARKER_3, MARKER_2, MARKER_1, MARKER_0};

  // ---------------------------------------------------------------------------
  // Input register and window
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] input_data;
  logic                 input_valid;
  logic [WORD_BITS-1:0] previous_data;
  logic                 previous_valid;

  always_ff @(posedge clk) begin
    input_data    <= phy_data;
    previous_data <= input_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid    <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      input_valid    <= phy_valid;
      previous_valid <= input_valid;
    end
  end

  // Window symbol s at [10s+9:10s], the previous word first in time
  logic [2*WORD_BITS-1:0] window;
  logic                   window_valid;

  assign window       = {input_data, previous_data};
  assign window_valid = input_valid && previous_valid;

  // ---------------------------------------------------------------------------
  // Marker search at the five offsets
  // ---------------------------------------------------------------------------

  // Tables run to 8 entries so that every value of a 3-bit offset selects one
  logic [OFFSETS-1:0]                  found;
  logic [OFFSETS-1:0][SYMBOL_BITS-1:0] lane_symbol;
  logic [OFFSETS-1:0][WORD_BITS-1:0]   shifted_word;

  for (genvar o = 0; o < SYMBOLS; o++) begin : gen_offset
    logic [SYMBOLS-1:0] miss;

    for (genvar k = 0; k < SYMBOLS; k++) begin : gen_symbol
      assign miss[k] = window[SYMBOL_BITS*(o+k) +: SYMBOL_BITS] != MARKER[k];
    end

    // At most one of the five symbols differs
    assign found[o]        = (miss & (miss - 1'b1)) == '0;
    assign lane_symbol[o]  = window[SYMBOL_BITS*(o+SYMBOLS-1) +: SYMBOL_BITS];
    assign shifted_word[o] = window[SYMBOL_BITS*o +: WORD_BITS];
  end

  assign found[OFFSETS-1:SYMBOLS]        = '0;
  assign lane_symbol[OFFSETS-1:SYMBOLS]  = '0;
  assign shifted_word[OFFSETS-1:SYMBOLS] = '0;

  logic       found_any;
  logic [2:0] found_offset;

  always_comb begin
    found_offset = '0;
    for (int o = SYMBOLS - 1; o >= 0; o--) begin
      if (found[o]) begin
        found_offset = 3'(o);
      end
    end
  end

  assign found_any = |found;

  // ---------------------------------------------------------------------------
  // Lock state
  // ---------------------------------------------------------------------------

  logic       candidate;
  logic [2:0] lock_offset;
  logic [6:0] word_count;
  logic [3:0] codeword_count;
  logic [1:0] missed;

  logic       expected;
  logic       found_expected;

  // The window holds the frame position the counters name
  assign expected       = word_count == '0 && codeword_count == '0;
  assign found_expected = found[lock_offset] && expected;

  logic       next_locked;
  logic       next_candidate;
  logic [1:0] next_missed;
  logic       search;
  logic       marker_taken;
  logic [2:0] taken_offset;

  // A dropped candidate or lock searches again in the same window
  always_comb begin
    next_locked    = locked;
    next_candidate = candidate;
    next_missed    = missed;
    search         = 1'b0;
    marker_taken   = 1'b0;
    taken_offset   = lock_offset;

    if (!window_valid) begin
      next_locked    = 1'b0;
      next_candidate = 1'b0;
    end else if (locked) begin
      if (found_expected) begin
        next_missed  = '0;
        marker_taken = 1'b1;
      end else if (expected) begin
        next_missed = missed + 1'b1;
        if (missed == 2'(LOCK_MISSES - 1)) begin
          next_locked = 1'b0;
          search      = 1'b1;
        end
      end
    end else if (candidate) begin
      if (found_expected) begin
        next_locked    = 1'b1;
        next_candidate = 1'b0;
        next_missed    = '0;
        marker_taken   = 1'b1;
      end else if (expected) begin
        next_candidate = 1'b0;
        search         = 1'b1;
      end else begin
        search = 1'b1;
      end
    end else begin
      search = 1'b1;
    end

    if (search && found_any) begin
      next_candidate = 1'b1;
      marker_taken   = 1'b1;
      taken_offset   = found_offset;
    end
  end

  // A new candidate starts the frame counters at the marker word
  logic restart;

  assign restart = search && found_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked         <= 1'b0;
      candidate      <= 1'b0;
      lock_offset    <= '0;
      missed         <= '0;
      word_count     <= '0;
      codeword_count <= '0;
    end else begin
      locked      <= next_locked;
      candidate   <= next_candidate;
      lock_offset <= taken_offset;
      missed      <= next_missed;

      if (restart) begin
        word_count     <= 7'd1;
        codeword_count <= '0;
      end else if (word_count == 7'(LAST_WORD)) begin
        word_count <= '0;
        if (codeword_count == 4'(LAST_CODEWORD)) begin
          codeword_count <= '0;
        end else begin
          codeword_count <= codeword_count + 1'b1;
        end
      end else begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane number of the last marker found
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_seen     <= '0;
      lane_mismatch <= 1'b0;
    end else if (marker_taken) begin
      lane_seen     <= lane_symbol[taken_offset];
      lane_mismatch <= lane_symbol[taken_offset] != LANE_SYMBOL;
    end
  end

  // ---------------------------------------------------------------------------
  // Aligned tagged word
  // ---------------------------------------------------------------------------

  // The offset changes only in cycles whose word is invalid, so no bypass
  always_ff @(posedge clk) begin
    word_data <= shifted_word[lock_offset];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_first       <= 1'b0;
      word_last        <= 1'b0;
      word_frame_start <= 1'b0;
    end else begin
      word_first       <= next_locked && word_count == '0;
      word_last        <= next_locked && word_count == 7'(LAST_WORD);
      word_frame_start <= next_locked && expected;
    end
  end

  assign word_valid = locked;

endmodule
