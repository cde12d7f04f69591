// -----------------------------------------------------------------------------
// rs_chien_forney_tb.sv
// Unit testbench for rs_chien and rs_forney
// -----------------------------------------------------------------------------

module rs_chien_forney_tb;
  import mangerton_pkg::*;

  localparam int MAX_CASES     = 256;
  localparam int MAX_WORDS     = MAX_CASES * CODEWORD_CYCLES;
  localparam int TAG_BITS      = 20;
  localparam int TIMEOUT       = 200000;
  localparam int REPORT_LIMIT  = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [3:0]                          case_length      [MAX_CASES];
  logic [(T_CORRECT+1)*SYMBOL_BITS-1:0] case_lambda      [MAX_CASES];
  logic [T_CORRECT*SYMBOL_BITS-1:0]     case_omega       [MAX_CASES];
  logic [SYMBOLS-1:0]                  word_root        [MAX_WORDS];
  logic [WORD_BITS-1:0]                word_omega       [MAX_WORDS];
  logic [WORD_BITS-1:0]                word_lambda_odd  [MAX_WORDS];
  logic [WORD_BITS-1:0]                word_error       [MAX_WORDS];
  int                                  case_count = 0;
  bit                                  vectors_read = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic read_vectors(input string path);
    int       file;
    int       records;
    int       fields;
    int       index;
    int       word;
    int       total;
    string    line;
    string    keyword;
    logic [9:0] symbol [15];
    logic [4:0] mask;
    logic [WORD_BITS-1:0] omega_lanes;
    logic [WORD_BITS-1:0] odd_lanes;
    logic [WORD_BITS-1:0] error_lanes;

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
      if (keyword == "case") begin
        fields = $sscanf(line, "case %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         index, case_length[case_count],
                         symbol[0], symbol[1], symbol[2], symbol[3], symbol[4],
                         symbol[5], symbol[6], symbol[7], symbol[8], symbol[9],
                         symbol[10], symbol[11], symbol[12], symbol[13], symbol[14]);
        if ((fields != 17) || (index != case_count) || (case_count >= MAX_CASES)) begin
          fail({"bad case record: ", line});
          break;
        end
        for (int k = 0; k <= T_CORRECT; k++) begin
          case_lambda[case_count][SYMBOL_BITS*k +: SYMBOL_BITS] = symbol[k];
        end
        for (int k = 0; k < T_CORRECT; k++) begin
          case_omega[case_count][SYMBOL_BITS*k +: SYMBOL_BITS] = symbol[T_CORRECT+1+k];
        end
        case_count++;
        records++;
      end else if (keyword == "word") begin
        fields = $sscanf(line, "word %h %h %h %h %h", word, mask, omega_lanes, odd_lanes, error_lanes);
        if ((fields != 5) || (case_count == 0) || (word >= CODEWORD_CYCLES)) begin
          fail({"bad word record: ", line});
          break;
        end
        index                  = (case_count - 1) * CODEWORD_CYCLES + word;
        word_root[index]       = mask;
        word_omega[index]      = omega_lanes;
        word_lambda_odd[index] = odd_lanes;
        word_error[index]      = error_lanes;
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
    if (case_count == 0) begin
      fail({"no cases in ", path});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Devices under test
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

  logic                   forney_in_valid = 1'b0;
  logic [SYMBOL_BITS-1:0] forney_omega;
  logic [SYMBOL_BITS-1:0] forney_divisor;
  logic [TAG_BITS-1:0]    forney_in_tag;
  logic                   forney_out_valid;
  logic [SYMBOL_BITS-1:0] forney_error;
  logic [TAG_BITS-1:0]    forney_out_tag;

  rs_forney #(
    .TAG_BITS (TAG_BITS)
  ) u_forney (
    .clk              (clk),
    .reset            (reset),
    .in_valid         (forney_in_valid),
    .omega_value      (forney_omega),
    .lambda_odd_value (forney_divisor),
    .in_tag           (forney_in_tag),
    .out_valid        (forney_out_valid),
    .error_value      (forney_error),
    .out_tag          (forney_out_tag)
  );

  // ---------------------------------------------------------------------------
  // Chien stimulus
  // ---------------------------------------------------------------------------

  // Loads follow each other every codeword time as from the solver, with an
  // idle gap after every seventh case.
  int  load_cycle [MAX_CASES];
  int  loads_issued = 0;
  bit  chien_done = 1'b0;

  initial begin
    wait (vectors_read);
    repeat (8) @(negedge clk);
    for (int n = 0; n < case_count; n++) begin
      load          = 1'b1;
      lambda        = case_lambda[n];
      omega         = case_omega[n];
      length        = case_length[n];
      load_cycle[n] = cycle;
      loads_issued  = n + 1;
      @(negedge clk);
      load = 1'b0;
      repeat (CODEWORD_CYCLES - 1) @(negedge clk);
      if (n % 7 == 6) begin
        repeat (23) @(negedge clk);
      end
    end
    repeat (CHIEN_LATENCY + CODEWORD_CYCLES + 4) @(negedge clk);
    chien_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Chien check
  // ---------------------------------------------------------------------------

  int chien_case = 0;
  int chien_words = 0;

  always @(posedge clk) begin
    if (!reset) begin
      bit expect_valid;
      int word;
      int index;

      while ((chien_case < loads_issued) && (cycle > load_cycle[chien_case] + CHIEN_LATENCY + CODEWORD_CYCLES - 1)) begin
        chien_case++;
      end
      expect_valid = (chien_case < loads_issued) && (cycle >= load_cycle[chien_case] + CHIEN_LATENCY);
      word         = expect_valid ? cycle - load_cycle[chien_case] - CHIEN_LATENCY : 0;
      index        = chien_case * CODEWORD_CYCLES + word;

      if (eval_valid !== expect_valid) begin
        fail($sformatf("eval_valid %b, expected %b", eval_valid, expect_valid));
      end else if (expect_valid) begin
        chien_words++;
        if ((eval_first !== (word == 0)) || (eval_last !== (word == CODEWORD_CYCLES - 1))) begin
          fail($sformatf("case %0d word %0d: first %b last %b", chien_case, word, eval_first, eval_last));
        end
        if (eval_length !== case_length[chien_case]) begin
          fail($sformatf("case %0d word %0d: length %h, expected %h", chien_case, word, eval_length, case_length[chien_case]));
        end
        if (root !== word_root[index]) begin
          fail($sformatf("case %0d word %0d: root %b, expected %b", chien_case, word, root, word_root[index]));
        end
        if (omega_value !== word_omega[index]) begin
          fail($sformatf("case %0d word %0d: omega %h, expected %h", chien_case, word, omega_value, word_omega[index]));
        end
        if (lambda_odd_value !== word_lambda_odd[index]) begin
          fail($sformatf("case %0d word %0d: lambda_odd %h, expected %h", chien_case, word, lambda_odd_value, word_lambda_odd[index]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forney stimulus and check
  // ---------------------------------------------------------------------------

  // Every lane of every case in turn, one a cycle, with random idle cycles
  // that carry junk operands.
  int                     forney_total;
  int                     forney_sent = 0;
  int                     forney_checked = 0;
  bit                     forney_done = 1'b0;
  bit                     expect_valid_at   [8];
  logic [SYMBOL_BITS-1:0] expect_error_at   [8];
  logic [TAG_BITS-1:0]    expect_tag_at     [8];

  initial begin
    wait (vectors_read);
    forney_total = case_count * CODE_SYMBOLS;
    repeat (8) @(negedge clk);
    while (forney_sent < forney_total) begin
      int lane;
      int index;
      int slot;
      slot = cycle % 8;
      if ($urandom_range(9) == 0) begin
        forney_in_valid       = 1'b0;
        forney_omega          = SYMBOL_BITS'($urandom);
        forney_divisor        = SYMBOL_BITS'($urandom);
        forney_in_tag         = TAG_BITS'($urandom);
        expect_valid_at[slot] = 1'b0;
      end else begin
        index = forney_sent / SYMBOLS;
        lane  = forney_sent % SYMBOLS;
        forney_in_valid       = 1'b1;
        forney_omega          = word_omega[index][SYMBOL_BITS*lane +: SYMBOL_BITS];
        forney_divisor        = word_lambda_odd[index][SYMBOL_BITS*lane +: SYMBOL_BITS];
        forney_in_tag         = TAG_BITS'(forney_sent);
        expect_valid_at[slot] = 1'b1;
        expect_error_at[slot] = word_error[index][SYMBOL_BITS*lane +: SYMBOL_BITS];
        expect_tag_at[slot]   = TAG_BITS'(forney_sent);
        forney_sent++;
      end
      @(negedge clk);
    end
    forney_in_valid = 1'b0;
    for (int k = 0; k < FORNEY_LATENCY + 2; k++) begin
      expect_valid_at[cycle % 8] = 1'b0;
      @(negedge clk);
    end
    forney_done = 1'b1;
  end

  always @(posedge clk) begin
    if (!reset && (cycle >= 8 + FORNEY_LATENCY)) begin
      int slot;
      slot = (cycle - FORNEY_LATENCY) % 8;
      if (forney_out_valid !== expect_valid_at[slot]) begin
        fail($sformatf("forney valid %b, expected %b", forney_out_valid, expect_valid_at[slot]));
      end else if (forney_out_valid) begin
        forney_checked++;
        if ((forney_error !== expect_error_at[slot]) || (forney_out_tag !== expect_tag_at[slot])) begin
          fail($sformatf("forney tag %h error %h, expected tag %h error %h",
                         forney_out_tag, forney_error, expect_tag_at[slot], expect_error_at[slot]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    for (int i = 0; i < 8; i++) begin
      expect_valid_at[i] = 1'b0;
    end
    read_vectors({directory, "/chien_forney.vec"});
    repeat (4) @(negedge clk);
    reset = 1'b0;
    vectors_read = 1'b1;
    fork
      wait (chien_done && forney_done);
      repeat (TIMEOUT) @(posedge clk);
    join_any
    if (!(chien_done && forney_done)) begin
      fail("timeout");
    end
    if (chien_words != case_count * CODEWORD_CYCLES) begin
      fail($sformatf("%0d Chien words checked, expected %0d", chien_words, case_count * CODEWORD_CYCLES));
    end
    if (forney_checked != forney_total) begin
      fail($sformatf("%0d error values checked, expected %0d", forney_checked, forney_total));
    end
    $display("cases %0d, Chien words %0d, error values %0d, mismatches %0d",
             case_count, chien_words, forney_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
