// -----------------------------------------------------------------------------
// rs_syndrome.sv
// Syndromes S0..S13, five symbols a cycle
// -----------------------------------------------------------------------------

module rs_syndrome
  import mangerton_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  word_valid,
  input  logic [WORD_BITS-1:0]                  word_data,
  input  logic                                  word_first,
  input  logic                                  word_last,

  output logic                                  syn_valid,
  output logic [PARITY_SYMBOLS*SYMBOL_BITS-1:0] syndromes
);

  localparam int FIELD_ORDER = (1 << SYMBOL_BITS) - 1;
  localparam int TERM_BITS   = WORD_BITS + SYMBOL_BITS;

  // ---------------------------------------------------------------------------
  // Horner matrices
  // ---------------------------------------------------------------------------

  function automatic logic [SYMBOL_BITS-1:0] alpha_power(input int exponent);
    logic [SYMBOL_BITS:0] value;
    value = 1;
    for (int step = 0; step < exponent % FIELD_ORDER; step++) begin
      value = value << 1;
      if (value[SYMBOL_BITS]) begin
        value = value ^ FIELD_POLY[SYMBOL_BITS:0];
      end
    end
    return value[SYMBOL_BITS-1:0];
  endfunction

  // Slots 0..4 are the lanes of the word, weighted by alpha^((4-j)i), and
  // slot 5 is the running syndrome, weighted by alpha^(5i)
  function automatic int slot_exponent(input int syndrome_index, input int slot);
    if (slot < SYMBOLS) begin
      return (SYMBOLS - 1 - slot) * syndrome_index;
    end
    return SYMBOLS * syndrome_index;
  endfunction

  function automatic logic [TERM_BITS-1:0] row_mask(input int syndrome_index, input int output_bit);
    logic [TERM_BITS-1:0]   mask;
    logic [SYMBOL_BITS-1:0] column;
    for (int slot = 0; slot <= SYMBOLS; slot++) begin
      for (int input_bit = 0; input_bit < SYMBOL_BITS; input_bit++) begin
        column                             = alpha_power(slot_exponent(syndrome_index, slot) + input_bit);
        mask[slot*SYMBOL_BITS + input_bit] = column[output_bit];
      end
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic                 in_valid;
  logic                 in_first;
  logic                 in_last;
  logic [WORD_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_first <= word_first;
      in_last  <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= word_data;
  end

  // ---------------------------------------------------------------------------
  // Horner step
  // ---------------------------------------------------------------------------

  logic [SYMBOL_BITS-1:0] running      [PARITY_SYMBOLS];
  logic [SYMBOL_BITS-1:0] next_running [PARITY_SYMBOLS];

  for (genvar i = 0; i < PARITY_SYMBOLS; i++) begin : g_syndrome
    logic [SYMBOL_BITS-1:0] carried;
    logic [TERM_BITS-1:0]   terms;

    // A first word starts the sum from zero
    assign carried = in_first ? '0 : running[i];
    assign terms   = {carried, in_data};

    for (genvar k = 0; k < SYMBOL_BITS; k++) begin : g_bit
      localparam logic [TERM_BITS-1:0] MASK = row_mask(i, k);
      assign next_running[i][k] = ^(terms & MASK);
    end
  end

  always_ff @(posedge clk) begin
    running <= next_running;
  end

  // ---------------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------------

  // Set from a valid first word while every later word stays valid
  logic intact;
  logic complete;

  assign complete = in_valid & in_last & intact;

  always_ff @(posedge clk) begin
    if (reset) begin
      intact    <= 1'b0;
      syn_valid <= 1'b0;
    end else begin
      intact    <= in_valid & (in_first | intact) & ~in_last;
      syn_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        syndromes[i*SYMBOL_BITS +: SYMBOL_BITS] <= next_running[i];
      end
    end
  end

endmodule
