// -----------------------------------------------------------------------------
// rs_syndrome_tb.sv
// Syndrome unit testbench on model vectors
// -----------------------------------------------------------------------------

module rs_syndrome_tb;
  import mangerton_pkg::*;

  localparam int    SYNDROME_BITS = PARITY_SYMBOLS * SYMBOL_BITS;
  localparam int    LAST_WORD     = CODEWORD_CYCLES - 1;
  localparam string DEFAULT_FILE  = "tests/cases/syndrome.vec";

  // ---------------------------------------------------------------------------
  // Clock, reset and unit
  // ---------------------------------------------------------------------------

  logic                     clk = 1'b0;
  logic                     reset;
  logic                     word_valid;
  logic [WORD_BITS-1:0]     word_data;
  logic                     word_first;
  logic                     word_last;
  logic                     syn_valid;
  logic [SYNDROME_BITS-1:0] syndromes;

  always #5 clk = ~clk;

  rs_syndrome dut (
    .clk        (clk),
    .reset      (reset),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_first (word_first),
    .word_last  (word_last),
    .syn_valid  (syn_valid),
    .syndromes  (syndromes)
  );

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0]     stored_word     [$];
  logic [SYNDROME_BITS-1:0] stored_syndrome [$];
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
    string                  keyword;
    string                  rest;
    logic [WORD_BITS-1:0]   word;
    logic [SYMBOL_BITS-1:0] value;
    logic [SYNDROME_BITS-1:0] expected;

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
      end else if (keyword == "codeword") begin
        if ($fscanf(file, "%h", index) != 1 || index != records) begin
          fail($sformatf("record %0d out of sequence", records));
        end
        for (int w = 0; w < CODEWORD_CYCLES; w++) begin
          if ($fscanf(file, "%h", word) != 1) begin
            fail($sformatf("record %0d: short word list", records));
          end
          stored_word.push_back(word);
        end
        for (int i = 0; i < PARITY_SYMBOLS; i++) begin
          if ($fscanf(file, "%h", value) != 1) begin
            fail($sformatf("record %0d: short syndrome list", records));
          end
          expected[i*SYMBOL_BITS +: SYMBOL_BITS] = value;
        end
        stored_syndrome.push_back(expected);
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
      fail($sformatf("%s: no codewords", path));
    end
    $display("read %0d codewords from %s", records, path);
  endtask

  // ---------------------------------------------------------------------------
  // Expected hand-offs
  // ---------------------------------------------------------------------------

  int                       due_cycle     [$];
  logic [SYNDROME_BITS-1:0] due_syndromes [$];
  int                       due_codeword  [$];
  int                       pulses_seen = 0;
  int                       pulses_due  = 0;
  logic                     holding     = 1'b0;
  logic [SYNDROME_BITS-1:0] held;

  // The monitor runs on the falling edge, so it sees the outputs of the
  // cycle numbered by `cycle`.
  always @(negedge clk) begin
    if (!reset) begin
      while (due_cycle.size() > 0 && due_cycle[0] < cycle) begin
        fail($sformatf("no hand-off for codeword %0d", due_codeword[0]));
        void'(due_cycle.pop_front());
        void'(due_syndromes.pop_front());
        void'(due_codeword.pop_front());
      end
      if (syn_valid) begin
        pulses_seen++;
        if (due_cycle.size() == 0 || due_cycle[0] != cycle) begin
          fail("hand-off where none is due");
        end else begin
          if (syndromes !== due_syndromes[0]) begin
            fail($sformatf("codeword %0d: syndromes %h, expected %h",
                           due_codeword[0], syndromes, due_syndromes[0]));
          end
          void'(due_cycle.pop_front());
          void'(due_syndromes.pop_front());
          void'(due_codeword.pop_front());
        end
        holding = 1'b1;
        held    = syndromes;
      end else if (holding && syndromes !== held) begin
        fail("syndromes changed between hand-offs");
        held = syndromes;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge and are taken at the next rising edge,
  // which closes the cycle numbered by `cycle`.
  task automatic present(input logic valid, input logic [WORD_BITS-1:0] data,
                         input logic first, input logic last);
    @(negedge clk);
    word_valid = valid;
    word_data  = data;
    word_first = first;
    word_last  = last;
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      present(1'b0, '0, 1'b0, 1'b0);
    end
  endtask

  // Words first_word..last_word of a stored codeword, with valid low over
  // [gap_from, gap_to)
  task automatic send(input int codeword, input int first_word, input int last_word,
                      input int gap_from, input int gap_to, input logic complete);
    int word_index;
    for (int w = first_word; w <= last_word; w++) begin
      word_index = codeword * CODEWORD_CYCLES + w;
      present((w < gap_from || w >= gap_to), stored_word[word_index],
              (w == 0), (w == LAST_WORD));
      if (complete && w == LAST_WORD) begin
        due_cycle.push_back(cycle + SYNDROME_LATENCY);
        due_syndromes.push_back(stored_syndrome[codeword]);
        due_codeword.push_back(codeword);
        pulses_due++;
      end
    end
  endtask

  int    codewords;
  string path;

  initial begin
    reset      = 1'b1;
    word_valid = 1'b0;
    word_data  = '0;
    word_first = 1'b0;
    word_last  = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = DEFAULT_FILE;
    end
    read_vectors(path);
    codewords = stored_syndrome.size();

    repeat (4) @(negedge clk);
    reset = 1'b0;
    idle(3);

    if (codewords > 0) begin
      // Locked stream, every codeword back to back
      for (int c = 0; c < codewords; c++) begin
        send(c, 0, LAST_WORD, CODEWORD_CYCLES, CODEWORD_CYCLES, 1'b1);
      end

      // Lock lost mid-codeword, then the stream resumes without a first word
      idle(2);
      send(0, 0, 49, 50, 50, 1'b0);
      idle(4);
      send(codewords - 1, 54, LAST_WORD, CODEWORD_CYCLES, CODEWORD_CYCLES, 1'b0);
      send(codewords - 1, 0, LAST_WORD, CODEWORD_CYCLES, CODEWORD_CYCLES, 1'b1);

      // Valid drops for one word inside a codeword
      send(0, 0, LAST_WORD, 60, 61, 1'b0);

      // Valid drops on the last word only
      send(codewords / 2, 0, LAST_WORD, LAST_WORD, CODEWORD_CYCLES, 1'b0);

      // Relock at a new first word after a partial codeword
      send(0, 0, 30, CODEWORD_CYCLES, CODEWORD_CYCLES, 1'b0);
      idle(2);
      send(codewords / 2, 0, LAST_WORD, CODEWORD_CYCLES, CODEWORD_CYCLES, 1'b1);
      idle(1);
      send(0, 0, LAST_WORD, CODEWORD_CYCLES, CODEWORD_CYCLES, 1'b1);
    end

    idle(SYNDROME_LATENCY + 4);

    if (due_cycle.size() != 0) begin
      fail($sformatf("%0d hand-offs still due at the end", due_cycle.size()));
    end
    if (pulses_seen != pulses_due) begin
      fail($sformatf("%0d hand-offs seen, %0d due", pulses_seen, pulses_due));
    end

    $display("codewords %0d, hand-offs %0d, failures %0d", codewords, pulses_seen, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("rs_syndrome: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL");
    $error("rs_syndrome: timeout");
    $finish;
  end

endmodule
