// -----------------------------------------------------------------------------
// rs_solver_tb.sv
// Key equation solver testbench on model vectors
// -----------------------------------------------------------------------------

module rs_solver_tb;
  import mangerton_pkg::*;

  localparam int    SYNDROME_BITS = PARITY_SYMBOLS * SYMBOL_BITS;
  localparam int    LAMBDA_TERMS  = T_CORRECT + 1;
  localparam int    OMEGA_TERMS   = T_CORRECT;
  localparam int    LAMBDA_BITS   = LAMBDA_TERMS * SYMBOL_BITS;
  localparam int    OMEGA_BITS    = OMEGA_TERMS * SYMBOL_BITS;
  localparam int    FIELD_ORDER   = (1 << SYMBOL_BITS) - 1;
  localparam string DEFAULT_FILE  = "tests/cases/solver.vec";

  // ---------------------------------------------------------------------------
  // Clock, reset and unit
  // ---------------------------------------------------------------------------

  logic                     clk = 1'b0;
  logic                     reset;
  logic                     start;
  logic [SYNDROME_BITS-1:0] syndromes;
  logic                     done;
  logic [LAMBDA_BITS-1:0]   lambda;
  logic [OMEGA_BITS-1:0]    omega;
  logic [3:0]               length;

  always #5 clk = ~clk;

  rs_solver dut (
    .clk       (clk),
    .reset     (reset),
    .start     (start),
    .syndromes (syndromes),
    .done      (done),
    .lambda    (lambda),
    .omega     (omega),
    .length    (length)
  );

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Field arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [SYMBOL_BITS-1:0] field_multiply(input logic [SYMBOL_BITS-1:0] a,
                                                           input logic [SYMBOL_BITS-1:0] b);
    logic [SYMBOL_BITS-1:0] result;
    logic [SYMBOL_BITS-1:0] shifted;
    result  = '0;
    shifted = a;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (b[i]) begin
        result = result ^ shifted;
      end
      shifted = {shifted[SYMBOL_BITS-2:0], 1'b0} ^ (shifted[SYMBOL_BITS-1] ? FIELD_POLY[SYMBOL_BITS-1:0] : '0);
    end
    return result;
  endfunction

  // a^(2^10 - 2), zero for zero
  function automatic logic [SYMBOL_BITS-1:0] field_inverse(input logic [SYMBOL_BITS-1:0] a);
    logic [SYMBOL_BITS-1:0] result;
    logic [SYMBOL_BITS-1:0] square;
    int                     exponent;
    result   = SYMBOL_BITS'(1);
    square   = a;
    exponent = FIELD_ORDER - 1;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (exponent[i]) begin
        result = field_multiply(result, square);
      end
      square = field_multiply(square, square);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [SYNDROME_BITS-1:0] case_syndromes [$];
  logic [3:0]               case_length    [$];
  logic [LAMBDA_BITS-1:0]   case_lambda    [$];
  logic [OMEGA_BITS-1:0]    case_omega     [$];
  int                       failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  task automatic read_vectors(input string path);
    int                     file;
    int                     declared;
    int                     records;
    int                     index;
    int                     fields;
    string                  keyword;
    string                  rest;
    logic [SYMBOL_BITS-1:0] value;
    logic [3:0]             expected_length;
    logic [SYNDROME_BITS-1:0] expected_syndromes;
    logic [LAMBDA_BITS-1:0] normal_lambda;
    logic [OMEGA_BITS-1:0]  normal_omega;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    declared = -1;
    records  = 0;
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword.substr(0, 0) == "#") begin
        void'($fgets(rest, file));
      end else if (keyword == "end") begin
        if ($fscanf(file, "%h", declared) != 1) begin
          fail("unreadable end record");
        end
        break;
      end else if (keyword == "case") begin
        fields = $fscanf(file, "%h", index);
        if (fields != 1 || index != records) begin
          fail($sformatf("record %0d out of sequence", records));
        end
        for (int i = 0; i < PARITY_SYMBOLS; i++) begin
          fields += $fscanf(file, "%h", value);
          expected_syndromes[i*SYMBOL_BITS +: SYMBOL_BITS] = value;
        end
        fields += $fscanf(file, "%h", expected_length);

        // Raw Lambda and Omega are skipped, since only the normalised
        // copies are compared
        for (int i = 0; i < LAMBDA_TERMS + OMEGA_TERMS; i++) begin
          fields += $fscanf(file, "%h", value);
        end
        for (int i = 0; i < LAMBDA_TERMS; i++) begin
          fields += $fscanf(file, "%h", value);
          normal_lambda[i*SYMBOL_BITS +: SYMBOL_BITS] = value;
        end
        for (int i = 0; i < OMEGA_TERMS; i++) begin
          fields += $fscanf(file, "%h", value);
          normal_omega[i*SYMBOL_BITS +: SYMBOL_BITS] = value;
        end
        if (fields != 2 + PARITY_SYMBOLS + 2 * (LAMBDA_TERMS + OMEGA_TERMS)) begin
          fail($sformatf("record %0d: %0d fields", records, fields));
        end
        case_syndromes.push_back(expected_syndromes);
        case_length.push_back(expected_length);
        case_lambda.push_back(normal_lambda);
        case_omega.push_back(normal_omega);
        records++;
      end else begin
        fail($sformatf("unknown record '%s'", keyword));
        break;
      end
    end
    $fclose(file);

    if (declared != records) begin
      fail($sformatf("%s: %0d records read, end record says %0d", path, records, declared));
    end
    if (records == 0) begin
      fail($sformatf("%s: no cases", path));
    end
    $display("read %0d cases from %s", records, path);
  endtask

  // ---------------------------------------------------------------------------
  // Checks at done
  // ---------------------------------------------------------------------------

  int                     due_cycle [$];
  int                     due_case  [$];
  int                     compared_full   = 0;
  int                     compared_length = 0;
  int                     done_seen       = 0;
  int                     done_due        = 0;
  logic                   holding         = 1'b0;
  logic [LAMBDA_BITS-1:0] held_lambda;
  logic [OMEGA_BITS-1:0]  held_omega;
  logic [3:0]             held_length;

  // Lambda and Omega carry a common scale, so both are multiplied by
  // 1/Lambda_0 before the compare. Where L > 7 they are not unique, and
  // only L and a nonzero Lambda_0 are checked.
  task automatic check_result(input int index);
    logic [SYMBOL_BITS-1:0] scale;
    logic [LAMBDA_BITS-1:0] scaled_lambda;
    logic [OMEGA_BITS-1:0]  scaled_omega;

    if (length !== case_length[index]) begin
      fail($sformatf("case %0d: L %0d, expected %0d", index, length, case_length[index]));
    end
    if (lambda[SYMBOL_BITS-1:0] === '0 || $isunknown(lambda[SYMBOL_BITS-1:0])) begin
      fail($sformatf("case %0d: Lambda_0 is %h", index, lambda[SYMBOL_BITS-1:0]));
      return;
    end
    if (case_length[index] > 4'(T_CORRECT)) begin
      compared_length++;
      return;
    end

    scale = field_inverse(lambda[SYMBOL_BITS-1:0]);
    for (int i = 0; i < LAMBDA_TERMS; i++) begin
      scaled_lambda[i*SYMBOL_BITS +: SYMBOL_BITS] = field_multiply(lambda[i*SYMBOL_BITS +: SYMBOL_BITS], scale);
    end
    for (int i = 0; i < OMEGA_TERMS; i++) begin
      scaled_omega[i*SYMBOL_BITS +: SYMBOL_BITS] = field_multiply(omega[i*SYMBOL_BITS +: SYMBOL_BITS], scale);
    end
    if (scaled_lambda !== case_lambda[index]) begin
      fail($sformatf("case %0d: Lambda/Lambda_0 %h, expected %h", index, scaled_lambda, case_lambda[index]));
    end
    if (scaled_omega !== case_omega[index]) begin
      fail($sformatf("case %0d: Omega/Lambda_0 %h, expected %h", index, scaled_omega, case_omega[index]));
    end
    compared_full++;
  endtask

  // The monitor runs on the falling edge, so it sees the outputs of the
  // cycle numbered by `cycle`.
  always @(negedge clk) begin
    if (!reset) begin
      while (due_cycle.size() > 0 && due_cycle[0] < cycle) begin
        fail($sformatf("case %0d: no done", due_case[0]));
        void'(due_cycle.pop_front());
        void'(due_case.pop_front());
      end
      if (done) begin
        done_seen++;
        if (due_cycle.size() == 0 || due_cycle[0] != cycle) begin
          fail("done where none is due");
        end else begin
          check_result(due_case[0]);
          void'(due_cycle.pop_front());
          void'(due_case.pop_front());
        end
        holding     = 1'b1;
        held_lambda = lambda;
        held_omega  = omega;
        held_length = length;
      end else if (holding && (lambda !== held_lambda || omega !== held_omega || length !== held_length)) begin
        fail("results changed between done pulses");
        held_lambda = lambda;
        held_omega  = omega;
        held_length = length;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Start pulses on a falling edge, and the syndromes then stay put until
  // the next start, as the syndrome unit holds them.
  task automatic launch(input int index, input int spacing, input logic expect_done);
    @(negedge clk);
    start     = 1'b1;
    syndromes = case_syndromes[index];
    if (expect_done) begin
      due_cycle.push_back(cycle + SOLVER_CYCLES);
      due_case.push_back(index);
      done_due++;
    end
    @(negedge clk);
    start = 1'b0;
    repeat (spacing - 2) @(negedge clk);
  endtask

  int    cases;
  string path;

  initial begin
    reset     = 1'b1;
    start     = 1'b0;
    syndromes = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = DEFAULT_FILE;
    end
    read_vectors(path);
    cases = case_syndromes.size();

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // Planted fault for the assertion self-test: a start while busy
    if ($test$plusargs("plant_busy_start")) begin
      launch(0, 10, 1'b0);
      launch(0, 10, 1'b0);
    end

    if (cases > 0) begin
      // Starts at the codeword rate
      for (int c = 0; c < cases; c++) begin
        launch(c, CODEWORD_CYCLES, 1'b1);
      end

      // Starts further apart
      launch(cases - 1, 3 * CODEWORD_CYCLES, 1'b1);
      launch(0, SOLVER_CYCLES + 7, 1'b1);

      // Reset in the middle of a run drops its done
      @(negedge clk);
      start     = 1'b1;
      syndromes = case_syndromes[cases / 2];
      @(negedge clk);
      start = 1'b0;
      repeat (SOLVER_CYCLES / 2) @(negedge clk);
      reset = 1'b1;
      @(negedge clk);
      reset = 1'b0;
      repeat (SOLVER_CYCLES) @(negedge clk);

      launch(cases / 2, CODEWORD_CYCLES, 1'b1);
    end

    repeat (4) @(negedge clk);

    if (due_cycle.size() != 0) begin
      fail($sformatf("%0d done pulses still due at the end", due_cycle.size()));
    end
    if (done_seen != done_due) begin
      fail($sformatf("%0d done pulses seen, %0d due", done_seen, done_due));
    end

    $display("cases %0d, full compares %0d, L-only compares (L > 7) %0d, failures %0d",
             cases, compared_full, compared_length, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("rs_solver: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL");
    $error("rs_solver: timeout");
    $finish;
  end

endmodule
