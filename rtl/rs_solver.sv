// -----------------------------------------------------------------------------
// rs_solver.sv
// Inversionless Berlekamp-Massey key equation solver
// -----------------------------------------------------------------------------

module rs_solver
  import mangerton_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  start,
  input  logic [PARITY_SYMBOLS*SYMBOL_BITS-1:0] syndromes,

  output logic                                  done,
  output logic [(T_CORRECT+1)*SYMBOL_BITS-1:0]  lambda,
  output logic [T_CORRECT*SYMBOL_BITS-1:0]      omega,
  output logic [3:0]                            length
);

  localparam int LAMBDA_TERMS = T_CORRECT + 1;
  localparam int OMEGA_TERMS  = T_CORRECT;
  localparam int ITERATIONS   = PARITY_SYMBOLS;
  localparam int CELLS        = PARITY_SYMBOLS + 1;
  localparam int LANES        = 5;
  localparam int PHASES       = CELLS / LANES;
  localparam int OMEGA_LANES  = 2;
  localparam int OMEGA_STEPS  = 14;
  localparam int COUNT_BITS   = $clog2(SOLVER_CYCLES);
  localparam int LAST_CYCLE   = SOLVER_CYCLES - 1;

  // Omega starts once phase 0 of the last iteration has settled Lambda_0..4
  localparam int OMEGA_START  = 1 + (ITERATIONS - 1) * PHASES + 1;

  // ---------------------------------------------------------------------------
  // Omega schedule
  // ---------------------------------------------------------------------------

  // Lane 0 sums Omega_0, Omega_5 and Omega_6, lane 1 sums Omega_1..Omega_4,
  // 14 products each. The Lambda index rises within a term, so Lambda_5 and
  // Lambda_6, written one cycle after Lambda_0..4, are not read before step 6.
  localparam logic [OMEGA_TERMS-1:0] OMEGA_SHARE [OMEGA_LANES] = '{7'b1100001, 7'b0011110};

  function automatic int omega_term(input int lane, input int step);
    int remaining;
    remaining = step;
    for (int term = 0; term < OMEGA_TERMS; term++) begin
      if (OMEGA_SHARE[lane][term]) begin
        if (remaining <= term) begin
          return term;
        end
        remaining = remaining - (term + 1);
      end
    end
    return 0;
  endfunction

  function automatic int omega_index(input int lane, input int step);
    int remaining;
    remaining = step;
    for (int term = 0; term < OMEGA_TERMS; term++) begin
      if (OMEGA_SHARE[lane][term]) begin
        if (remaining <= term) begin
          return remaining;
        end
        remaining = remaining - (term + 1);
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] count;
  logic [1:0]            phase;
  logic [3:0]            iteration;
  logic                  solving;
  logic                  iteration_end;

  assign solving       = (iteration != 4'(ITERATIONS));
  assign iteration_end = solving && (phase == 2'(PHASES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= '0;
      phase     <= '0;
      iteration <= 4'(ITERATIONS);
      done      <= 1'b0;
    end else begin
      done <= (count == COUNT_BITS'(LAST_CYCLE));
      if (start) begin
        count     <= COUNT_BITS'(1);
        phase     <= '0;
        iteration <= '0;
      end else begin
        if (count == COUNT_BITS'(LAST_CYCLE)) begin
          count <= '0;
        end else if (count != '0) begin
          count <= count + 1'b1;
        end
        if (iteration_end) begin
          phase     <= '0;
          iteration <= iteration + 1'b1;
        end else if (solving) begin
          phase <= phase + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Syndromes
  // ---------------------------------------------------------------------------

  // Read at start and again by the Omega lanes. The syndrome unit holds them
  // until its next hand-off, which comes after done.
  logic [SYMBOL_BITS-1:0] syndrome [PARITY_SYMBOLS];

  for (genvar i = 0; i < PARITY_SYMBOLS; i++) begin : g_syndrome
    assign syndrome[i] = syndromes[i*SYMBOL_BITS +: SYMBOL_BITS];
  end

  // ---------------------------------------------------------------------------
  // Iteration state
  // ---------------------------------------------------------------------------

  // In iteration r, delta[i] holds coefficient i+r of Lambda*S while i+r <= 13
  // and Lambda_(i+r-14) above that. Theta holds B*S and B the same way. Every
  // position then updates alike, from its own theta and the delta above it.
  // This is the reformulated inversionless array (riBM) with Lambda placed
  // right above the discrepancy window, so 15 positions suffice, folded onto
  // five lanes. See "High-speed RS decoder with folded Berlekamp-Massey",
  // sections II.D and VI.
  logic [SYMBOL_BITS-1:0] delta       [CELLS];
  logic [SYMBOL_BITS-1:0] theta       [CELLS-1];
  logic                   theta_top;
  logic [SYMBOL_BITS-1:0] theta_read  [CELLS];
  logic [SYMBOL_BITS-1:0] above       [CELLS];
  logic [SYMBOL_BITS-1:0] delta_start [CELLS-1];
  logic [SYMBOL_BITS-1:0] theta_start [CELLS-1];
  logic [CELLS-2:0]       boundary;

  logic [SYMBOL_BITS-1:0] discrepancy;
  logic [SYMBOL_BITS-1:0] gamma;
  logic [3:0]             current_length;
  logic                   swap;

  for (genvar position = 0; position < CELLS - 1; position++) begin : g_position
    assign delta_start[position] = syndrome[position];
    assign above[position]       = delta[position + 1];
    assign theta_read[position]  = theta[position];

    if (position < PARITY_SYMBOLS - 1) begin : g_window
      assign theta_start[position] = syndrome[position];
      assign boundary[position]    = (iteration == 4'(PARITY_SYMBOLS - 2 - position));
    end else begin : g_window_top
      assign theta_start[position] = '0;
      assign boundary[position]    = 1'b0;
    end
  end

  // The top cell holds Lambda_r and B_r. B_r is 1 until the first length
  // change and 0 after it, so its theta is a single bit.
  assign above[CELLS-1]      = '0;
  assign theta_read[CELLS-1] = SYMBOL_BITS'(theta_top);

  assign swap = (discrepancy != '0) && ({current_length, 1'b0} <= {1'b0, iteration});

  // ---------------------------------------------------------------------------
  // Update lanes
  // ---------------------------------------------------------------------------

  // Lane j serves position 5p+j in phase p
  logic [SYMBOL_BITS-1:0] lane_result [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SYMBOL_BITS-1:0] above_operand;
    logic [SYMBOL_BITS-1:0] theta_operand;
    logic [SYMBOL_BITS-1:0] above_scaled;
    logic [SYMBOL_BITS-1:0] theta_scaled;

    always_comb begin
      above_operand = above[lane];
      theta_operand = theta_read[lane];
      for (int group = 1; group < PHASES; group++) begin
        if (phase == 2'(group)) begin
          above_operand = above[group*LANES + lane];
          theta_operand = theta_read[group*LANES + lane];
        end
      end
    end

    gf_mult u_above (
      .a       (gamma),
      .b       (above_operand),
      .product (above_scaled)
    );

    gf_mult u_theta (
      .a       (discrepancy),
      .b       (theta_operand),
      .product (theta_scaled)
    );

    assign lane_result[lane] = above_scaled ^ theta_scaled;
  end

  // ---------------------------------------------------------------------------
  // Iteration registers
  // ---------------------------------------------------------------------------

  // Theta of the position just below Lambda_0 is cleared every iteration, which
  // keeps the B*S products out of the Lambda cells.
  always_ff @(posedge clk) begin
    for (int position = 0; position < CELLS - 1; position++) begin
      if (start) begin
        delta[position] <= delta_start[position];
        theta[position] <= theta_start[position];
      end else if (solving && phase == 2'(position / LANES)) begin
        delta[position] <= lane_result[position % LANES];
        if (boundary[position]) begin
          theta[position] <= '0;
        end else if (swap) begin
          theta[position] <= above[position];
        end
      end
    end

    if (start) begin
      delta[CELLS-1] <= SYMBOL_BITS'(1);
      theta_top      <= 1'b1;
    end else if (solving && phase == 2'(PHASES - 1)) begin
      delta[CELLS-1] <= lane_result[LANES-1];
      if (swap) begin
        theta_top <= 1'b0;
      end
    end
  end

  // Position 0 is rewritten in phase 0, so the discrepancy is taken into its own
  // register at the end of each iteration.
  always_ff @(posedge clk) begin
    if (start) begin
      discrepancy    <= syndrome[0];
      gamma          <= SYMBOL_BITS'(1);
      current_length <= '0;
    end else if (iteration_end) begin
      discrepancy <= delta[0];
      if (swap) begin
        gamma          <= discrepancy;
        current_length <= iteration + 1'b1 - current_length;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Omega
  // ---------------------------------------------------------------------------

  logic [OMEGA_STEPS-1:0] omega_step;
  logic [SYMBOL_BITS-1:0] omega_sum [OMEGA_TERMS];
  logic [SYMBOL_BITS-1:0] omega_add [OMEGA_LANES][OMEGA_TERMS];

  for (genvar step = 0; step < OMEGA_STEPS; step++) begin : g_omega_step
    assign omega_step[step] = (count == COUNT_BITS'(OMEGA_START + step));
  end

  for (genvar lane = 0; lane < OMEGA_LANES; lane++) begin : g_omega_lane
    logic [SYMBOL_BITS-1:0] lambda_pick   [OMEGA_STEPS];
    logic [SYMBOL_BITS-1:0] syndrome_pick [OMEGA_STEPS];
    logic [OMEGA_TERMS-1:0] target_pick   [OMEGA_STEPS];
    logic [SYMBOL_BITS-1:0] lambda_operand;
    logic [SYMBOL_BITS-1:0] syndrome_operand;
    logic [OMEGA_TERMS-1:0] target;
    logic [SYMBOL_BITS-1:0] product;

    for (genvar step = 0; step < OMEGA_STEPS; step++) begin : g_step
      localparam int TERM  = omega_term(lane, step);
      localparam int INDEX = omega_index(lane, step);

      assign lambda_pick[step]   = omega_step[step] ? delta[INDEX] : '0;
      assign syndrome_pick[step] = omega_step[step] ? syndrome[TERM - INDEX] : '0;
      assign target_pick[step]   = omega_step[step] ? OMEGA_TERMS'(1 << TERM) : '0;
    end

    always_comb begin
      lambda_operand   = '0;
      syndrome_operand = '0;
      target           = '0;
      for (int step = 0; step < OMEGA_STEPS; step++) begin
        lambda_operand   = lambda_operand | lambda_pick[step];
        syndrome_operand = syndrome_operand | syndrome_pick[step];
        target           = target | target_pick[step];
      end
    end

    gf_mult u_product (
      .a       (lambda_operand),
      .b       (syndrome_operand),
      .product (product)
    );

    for (genvar term = 0; term < OMEGA_TERMS; term++) begin : g_term
      assign omega_add[lane][term] = target[term] ? product : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < OMEGA_TERMS; term++) begin
      if (start) begin
        omega_sum[term] <= '0;
      end else begin
        omega_sum[term] <= omega_sum[term] ^ omega_add[0][term] ^ omega_add[1][term];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (count == COUNT_BITS'(LAST_CYCLE)) begin
      for (int term = 0; term < LAMBDA_TERMS; term++) begin
        lambda[term*SYMBOL_BITS +: SYMBOL_BITS] <= delta[term];
      end
      for (int term = 0; term < OMEGA_TERMS; term++) begin
        omega[term*SYMBOL_BITS +: SYMBOL_BITS] <= omega_sum[term];
      end
      length <= current_length;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The state is arbitrary until the first reset, so checking starts there.
  // The flag drives nothing, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  start_when_idle : assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    start |-> (count == '0)
  );

  schedule_fits : assert property (
    @(posedge clk)
    OMEGA_START + OMEGA_STEPS <= LAST_CYCLE
  );

endmodule
