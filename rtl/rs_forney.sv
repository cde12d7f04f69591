// -----------------------------------------------------------------------------
// rs_forney.sv
// Forney error value evaluator
// -----------------------------------------------------------------------------

module rs_forney
  import mangerton_pkg::*;
#(
  parameter  int TAG_BITS  = 1,
  localparam int TAG_WIDTH = (TAG_BITS > 0) ? TAG_BITS : 1
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   in_valid,
  input  logic [SYMBOL_BITS-1:0] omega_value,
  input  logic [SYMBOL_BITS-1:0] lambda_odd_value,
  input  logic [TAG_WIDTH-1:0]   in_tag,

  output logic                   out_valid,
  output logic [SYMBOL_BITS-1:0] error_value,
  output logic [TAG_WIDTH-1:0]   out_tag
);

  localparam int FIELD_ORDER = (1 << SYMBOL_BITS) - 1;
  localparam int MATRIX_BITS = SYMBOL_BITS * SYMBOL_BITS;

  // ---------------------------------------------------------------------------
  // Field constants
  // ---------------------------------------------------------------------------

  function automatic logic [SYMBOL_BITS-1:0] field_product(
    input logic [SYMBOL_BITS-1:0] a,
    input logic [SYMBOL_BITS-1:0] b
  );
    logic [2*SYMBOL_BITS-2:0] wide;
    wide = '0;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (b[i]) begin
        wide = wide ^ ((2*SYMBOL_BITS-1)'(a) << i);
      end
    end
    for (int i = 2*SYMBOL_BITS-2; i >= SYMBOL_BITS; i--) begin
      if (wide[i]) begin
        wide = wide ^ ((2*SYMBOL_BITS-1)'(FIELD_POLY) << (i - SYMBOL_BITS));
      end
    end
    return wide[SYMBOL_BITS-1:0];
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] alpha_power(input int exponent);
    logic [SYMBOL_BITS-1:0] result;
    logic [SYMBOL_BITS-1:0] square;
    int                     remaining;
    remaining = exponent % FIELD_ORDER;
    result    = SYMBOL_BITS'(1);
    square    = SYMBOL_BITS'(2);
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (remaining[i]) begin
        result = field_product(result, square);
      end
      square = field_product(square, square);
    end
    return result;
  endfunction

  // Linear map x -> x^(2^squarings): column i is alpha^(i * 2^squarings)
  function automatic logic [MATRIX_BITS-1:0] square_matrix(input int squarings);
    logic [MATRIX_BITS-1:0] matrix;
    logic [SYMBOL_BITS-1:0] column;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      column = alpha_power(i << squarings);
      for (int b = 0; b < SYMBOL_BITS; b++) begin
        matrix[SYMBOL_BITS*b + i] = column[b];
      end
    end
    return matrix;
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] matrix_apply(
    input logic [MATRIX_BITS-1:0] matrix,
    input logic [SYMBOL_BITS-1:0] x
  );
    logic [SYMBOL_BITS-1:0] y;
    for (int b = 0; b < SYMBOL_BITS; b++) begin
      y[b] = ^(matrix[SYMBOL_BITS*b +: SYMBOL_BITS] & x);
    end
    return y;
  endfunction

  localparam logic [MATRIX_BITS-1:0] SQUARE_1 = square_matrix(1);
  localparam logic [MATRIX_BITS-1:0] SQUARE_2 = square_matrix(2);
  localparam logic [MATRIX_BITS-1:0] SQUARE_4 = square_matrix(4);

  // ---------------------------------------------------------------------------
  // Valid and tag
  // ---------------------------------------------------------------------------

  logic [FORNEY_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[FORNEY_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[FORNEY_LATENCY-1];

  if (TAG_BITS > 0) begin : g_tag
    logic [TAG_WIDTH-1:0] tag_pipe [FORNEY_LATENCY];

    always_ff @(posedge clk) begin
      tag_pipe[0] <= in_tag;
      for (int s = 1; s < FORNEY_LATENCY; s++) begin
        tag_pipe[s] <= tag_pipe[s-1];
      end
    end

    assign out_tag = tag_pipe[FORNEY_LATENCY-1];
  end else begin : g_no_tag
    assign out_tag = '0;
  end

  // ---------------------------------------------------------------------------
  // Inversion and product
  // ---------------------------------------------------------------------------

  // Itoh-Tsujii chain a^3, a^15, a^255, one multiply a stage after the
  // input register. The dividend is scaled by a^2 at the first step, so that
  // e = (omega * a^2) * (a^255)^4 = omega * a^1022 = omega / a, and neither
  // operand rides down the pipeline. a = 0 gives e = 0, as required.
  logic [SYMBOL_BITS-1:0] divisor;
  logic [SYMBOL_BITS-1:0] dividend;
  logic [SYMBOL_BITS-1:0] power_3;
  logic [SYMBOL_BITS-1:0] power_15;
  logic [SYMBOL_BITS-1:0] power_255;
  logic [SYMBOL_BITS-1:0] scaled        [2:4];
  logic [SYMBOL_BITS-1:0] error_early;
  logic [SYMBOL_BITS-1:0] product_3;
  logic [SYMBOL_BITS-1:0] product_15;
  logic [SYMBOL_BITS-1:0] product_255;
  logic [SYMBOL_BITS-1:0] product_scaled;
  logic [SYMBOL_BITS-1:0] product_error;
  logic [SYMBOL_BITS-1:0] divisor_square;
  logic [SYMBOL_BITS-1:0] power_12;
  logic [SYMBOL_BITS-1:0] power_240;
  logic [SYMBOL_BITS-1:0] power_1020;

  assign divisor_square = matrix_apply(SQUARE_1, divisor);
  assign power_12       = matrix_apply(SQUARE_2, power_3);
  assign power_240      = matrix_apply(SQUARE_4, power_15);
  assign power_1020     = matrix_apply(SQUARE_2, power_255);

  gf_mult u_mult_3 (
    .a       (divisor_square),
    .b       (divisor),
    .product (product_3)
  );

  gf_mult u_mult_scaled (
    .a       (divisor_square),
    .b       (dividend),
    .product (product_scaled)
  );

  gf_mult u_mult_15 (
    .a       (power_12),
    .b       (power_3),
    .product (product_15)
  );

  gf_mult u_mult_255 (
    .a       (power_240),
    .b       (power_15),
    .product (product_255)
  );

  gf_mult u_mult_error (
    .a       (power_1020),
    .b       (scaled[4]),
    .product (product_error)
  );

  always_ff @(posedge clk) begin
    divisor     <= lambda_odd_value;
    dividend    <= omega_value;

    power_3     <= product_3;
    scaled[2]   <= product_scaled;

    power_15    <= product_15;
    scaled[3]   <= scaled[2];

    power_255   <= product_255;
    scaled[4]   <= scaled[3];

    error_early <= product_error;

    error_value <= error_early;
  end

endmodule
