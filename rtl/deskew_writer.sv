// -----------------------------------------------------------------------------
// deskew_writer.sv
// Parity strip and payload packing into the deskew buffer
// -----------------------------------------------------------------------------

module deskew_writer
  import mangerton_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   in_valid,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic                   in_frame_start,
  input  logic [SYMBOL_BITS-1:0] in_lane,

  output logic                   write_enable,
  output logic [DESKEW_ADDR-1:0] write_address,
  output logic [63:0]            write_data,

  output logic [9:0]             write_pointer_gray,
  output logic [9:0]             frame_start_pointer,
  output logic [SYMBOL_BITS-1:0] frame_start_lane,
  output logic                   frame_start_toggle
);

  localparam int PAYLOAD_BITS  = 64;
  localparam int RESIDUE_BITS  = PAYLOAD_BITS - 2;
  localparam int COMBINED_BITS = RESIDUE_BITS + WORD_BITS;
  localparam int LAST_WORD     = CODEWORD_CYCLES - 1;

  // Words 0 to 100 are all data, word 101 holds the last data symbol in lane 0
  localparam int DATA_WORDS    = DATA_SYMBOLS / SYMBOLS;
  localparam int TAIL_SYMBOLS  = DATA_SYMBOLS % SYMBOLS;

  // ---------------------------------------------------------------------------
  // Word position and data symbols
  // ---------------------------------------------------------------------------

  logic       active;
  logic       take;
  logic [6:0] word_index;

  // A word with valid low ends the frame, and the partial word is dropped
  assign take = in_valid && (active || in_frame_start);

  logic [WORD_BITS-1:0] data_mask;
  logic [5:0]           data_pairs;

  always_comb begin
    if (word_index < 7'(DATA_WORDS)) begin
      data_mask  = '1;
      data_pairs = 6'(WORD_BITS / 2);
    end else if (word_index == 7'(DATA_WORDS)) begin
      data_mask  = WORD_BITS'((1 << (SYMBOL_BITS * TAIL_SYMBOLS)) - 1);
      data_pairs = 6'(SYMBOL_BITS * TAIL_SYMBOLS / 2);
    end else begin
      data_mask  = '0;
      data_pairs = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------------------

  // Every step is 50, 10 or -64 bits, so the fill is counted in bit pairs
  logic [4:0]              fill_pairs;
  logic [RESIDUE_BITS-1:0] residue;

  logic [5:0]               total_pairs;
  logic                     complete;
  logic [COMBINED_BITS-1:0] combined;

  // Bit 5 of the total marks a full 64-bit word, and the rest is the new fill
  assign total_pairs = 6'(fill_pairs) + data_pairs;
  assign complete    = take && total_pairs[5];
  assign combined    = (COMBINED_BITS'(in_data & data_mask) << {fill_pairs, 1'b0}) | COMBINED_BITS'(residue);

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      word_index <= '0;
      fill_pairs <= '0;
    end else if (take) begin
      active     <= 1'b1;
      fill_pairs <= total_pairs[4:0];
      if (word_index == 7'(LAST_WORD)) begin
        word_index <= '0;
      end else begin
        word_index <= word_index + 1'b1;
      end
    end else begin
      active     <= 1'b0;
      word_index <= '0;
      fill_pairs <= '0;
    end
  end

  // Cleared while idle, so that a frame always starts from an empty residue
  always_ff @(posedge clk) begin
    if (!take) begin
      residue <= '0;
    end else if (complete) begin
      residue <= RESIDUE_BITS'(combined[COMBINED_BITS-1:PAYLOAD_BITS]);
    end else begin
      residue <= combined[RESIDUE_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write and pointers
  // ---------------------------------------------------------------------------

  logic [9:0] write_count;
  logic [9:0] next_count;
  logic       frame_pending;

  // The write leaves in the cycle its last bits arrive, to hold the latency budget
  assign write_enable  = complete;
  assign write_address = write_count[DESKEW_ADDR-1:0];
  assign write_data    = combined[PAYLOAD_BITS-1:0];
  assign next_count    = write_count + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count        <= '0;
      write_pointer_gray <= '0;
    end else if (complete) begin
      write_count        <= next_count;
      write_pointer_gray <= next_count ^ (next_count >> 1);
    end
  end

  // The toggle flips with the pointer of the frame's first word and the lane
  // symbol of the last marker. Both are held through a link reset, since the
  // frame start that the reset of the toggle may make loads them into the
  // core.
  always_ff @(posedge clk) begin
    if (!reset && in_valid && in_frame_start) begin
      frame_start_pointer <= write_count;
      frame_start_lane    <= in_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start_toggle <= 1'b0;
      frame_pending      <= 1'b0;
    end else if (in_valid && in_frame_start) begin
      frame_pending <= 1'b1;
    end else if (!take) begin
      frame_pending <= 1'b0;
    end else if (complete && frame_pending) begin
      frame_start_toggle <= !frame_start_toggle;
      frame_pending      <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The state is arbitrary until the first reset, so checking starts there.
  // The flag drives nothing, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  frame_ends_on_word: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    in_valid && in_frame_start && active |-> fill_pairs == '0);

  first_matches_position: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    in_valid && active |-> in_first == (word_index == '0));

  last_matches_position: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    in_valid && active |-> in_last == (word_index == 7'(LAST_WORD)));

endmodule
