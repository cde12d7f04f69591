// -----------------------------------------------------------------------------
// rs_chien.sv
// Chien search, five positions per cycle
// -----------------------------------------------------------------------------

module rs_chien
  import mangerton_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                load,
  input  logic [(T_CORRECT+1)*SYMBOL_BITS-1:0] lambda,
  input  logic [T_CORRECT*SYMBOL_BITS-1:0]     omega,
  input  logic [3:0]                          length,

  output logic                                eval_valid,
  output logic                                eval_first,
  output logic                                eval_last,
  output logic [SYMBOLS-1:0]                  root,
  output logic [WORD_BITS-1:0]                omega_value,
  output logic [WORD_BITS-1:0]                lambda_odd_value,
  output logic [3:0]                          eval_length
);

  localparam int LAMBDA_TERMS = T_CORRECT + 1;
  localparam int OMEGA_TERMS  = T_CORRECT;
  localparam int FIELD_ORDER  = (1 << SYMBOL_BITS) - 1;
  localparam int FIRST_POWER  = CODE_SYMBOLS - 1;
  localparam int LAST_WORD    = CODEWORD_CYCLES - 1;
  localparam int MATRIX_BITS  = SYMBOL_BITS * SYMBOL_BITS;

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
    remaining = ((exponent % FIELD_ORDER) + FIELD_ORDER) % FIELD_ORDER;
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

  // Row b of the matrix holds bit b of alpha^(exponent+i) in column i.
  function automatic logic [MATRIX_BITS-1:0] power_matrix(input int exponent);
    logic [MATRIX_BITS-1:0] matrix;
    logic [SYMBOL_BITS-1:0] column;
    column = alpha_power(exponent);
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      for (int b = 0; b < SYMBOL_BITS; b++) begin
        matrix[SYMBOL_BITS*b + i] = column[b];
      end
      column = field_product(column, SYMBOL_BITS'(2));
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

  // ---------------------------------------------------------------------------
  // Sweep control
  // ---------------------------------------------------------------------------

  // The solver holds its outputs from done to the next done, so the terms are
  // loaded one cycle after load straight from the ports.
  logic       load_delayed;
  logic       sweep_active;
  logic [6:0] word_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_delayed <= 1'b0;
      sweep_active <= 1'b0;
      word_index   <= '0;
    end else begin
      load_delayed <= load;
      if (load_delayed) begin
        sweep_active <= 1'b1;
        word_index   <= '0;
      end else if (sweep_active) begin
        sweep_active <= (word_index != 7'(LAST_WORD));
        word_index   <= word_index + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Term registers
  // ---------------------------------------------------------------------------

  // Term k holds coefficient k times alpha^(-k*p) for lane 0 of the current
  // word, so each word steps it by alpha^(5k).
  logic [SYMBOL_BITS-1:0] lambda_term [LAMBDA_TERMS];
  logic [SYMBOL_BITS-1:0] omega_term  [OMEGA_TERMS];

  for (genvar k = 0; k < LAMBDA_TERMS; k++) begin : g_lambda_term
    localparam logic [MATRIX_BITS-1:0] START = power_matrix(-FIRST_POWER * k);
    localparam logic [MATRIX_BITS-1:0] STEP  = power_matrix(SYMBOLS * k);

    always_ff @(posedge clk) begin
      if (load_delayed) begin
        lambda_term[k] <= matrix_apply(START, lambda[SYMBOL_BITS*k +: SYMBOL_BITS]);
      end else begin
        lambda_term[k] <= matrix_apply(STEP, lambda_term[k]);
      end
    end
  end

  for (genvar k = 0; k < OMEGA_TERMS; k++) begin : g_omega_term
    localparam logic [MATRIX_BITS-1:0] START = power_matrix(-FIRST_POWER * k);
    localparam logic [MATRIX_BITS-1:0] STEP  = power_matrix(SYMBOLS * k);

    always_ff @(posedge clk) begin
      if (load_delayed) begin
        omega_term[k] <= matrix_apply(START, omega[SYMBOL_BITS*k +: SYMBOL_BITS]);
      end else begin
        omega_term[k] <= matrix_apply(STEP, omega_term[k]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane evaluation
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_lane
    logic [SYMBOL_BITS-1:0] lambda_lane [LAMBDA_TERMS];
    logic [SYMBOL_BITS-1:0] omega_lane  [OMEGA_TERMS];
    logic [SYMBOL_BITS-1:0] even_sum;
    logic [SYMBOL_BITS-1:0] odd_sum;
    logic [SYMBOL_BITS-1:0] omega_sum;

    // Lane j sits j positions later, at alpha^(k*j) from lane 0
    for (genvar k = 0; k < LAMBDA_TERMS; k++) begin : g_lambda_lane
      localparam logic [MATRIX_BITS-1:0] OFFSET = power_matrix(k * j);
      assign lambda_lane[k] = matrix_apply(OFFSET, lambda_term[k]);
    end

    for (genvar k = 0; k < OMEGA_TERMS; k++) begin : g_omega_lane
      localparam logic [MATRIX_BITS-1:0] OFFSET = power_matrix(k * j);
      assign omega_lane[k] = matrix_apply(OFFSET, omega_term[k]);
    end

    always_comb begin
      even_sum  = '0;
      odd_sum   = '0;
      omega_sum = '0;
      for (int k = 0; k < LAMBDA_TERMS; k++) begin
        if (k % 2 == 0) begin
          even_sum = even_sum ^ lambda_lane[k];
        end else begin
          odd_sum = odd_sum ^ lambda_lane[k];
        end
      end
      for (int k = 0; k < OMEGA_TERMS; k++) begin
        omega_sum = omega_sum ^ omega_lane[k];
      end
    end

    always_ff @(posedge clk) begin
      root[j]                                        <= ((even_sum ^ odd_sum) == '0);
      omega_value[SYMBOL_BITS*j +: SYMBOL_BITS]      <= omega_sum;
      lambda_odd_value[SYMBOL_BITS*j +: SYMBOL_BITS] <= odd_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Result flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      eval_valid <= 1'b0;
      eval_first <= 1'b0;
      eval_last  <= 1'b0;
    end else begin
      eval_valid <= sweep_active;
      eval_first <= sweep_active && (word_index == '0);
      eval_last  <= sweep_active && (word_index == 7'(LAST_WORD));
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active && (word_index == '0)) begin
      eval_length <= length;
    end
  end

endmodule
