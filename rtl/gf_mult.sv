// -----------------------------------------------------------------------------
// gf_mult.sv
// General GF(2^10) multiplier
// -----------------------------------------------------------------------------

module gf_mult
  import mangerton_pkg::*;
(
  input  logic [SYMBOL_BITS-1:0] a,
  input  logic [SYMBOL_BITS-1:0] b,
  output logic [SYMBOL_BITS-1:0] product
);

  localparam int TERMS = SYMBOL_BITS * SYMBOL_BITS;

  // ---------------------------------------------------------------------------
  // Reduction masks
  // ---------------------------------------------------------------------------

  function automatic logic [SYMBOL_BITS-1:0] power_of_x(input int exponent);
    logic [SYMBOL_BITS:0] value;
    value = 1;
    for (int step = 0; step < exponent; step++) begin
      value = value << 1;
      if (value[SYMBOL_BITS]) begin
        value = value ^ FIELD_POLY[SYMBOL_BITS:0];
      end
    end
    return value[SYMBOL_BITS-1:0];
  endfunction

  // Bit i*SYMBOL_BITS+j is set when a_i*b_j lands on the given product bit
  function automatic logic [TERMS-1:0] term_mask(input int product_bit);
    logic [TERMS-1:0]       mask;
    logic [SYMBOL_BITS-1:0] reduced;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      for (int j = 0; j < SYMBOL_BITS; j++) begin
        reduced                 = power_of_x(i + j);
        mask[i*SYMBOL_BITS + j] = reduced[product_bit];
      end
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Partial products and reduction
  // ---------------------------------------------------------------------------

  logic [TERMS-1:0] partial;

  for (genvar i = 0; i < SYMBOL_BITS; i++) begin : g_row
    for (genvar j = 0; j < SYMBOL_BITS; j++) begin : g_column
      assign partial[i*SYMBOL_BITS + j] = a[i] & b[j];
    end
  end

  for (genvar k = 0; k < SYMBOL_BITS; k++) begin : g_bit
    localparam logic [TERMS-1:0] MASK = term_mask(k);
    assign product[k] = ^(partial & MASK);
  end

endmodule
