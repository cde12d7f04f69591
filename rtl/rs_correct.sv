// -----------------------------------------------------------------------------
// rs_correct.sv
// Error values, correction and codeword events
// -----------------------------------------------------------------------------

module rs_correct #(
  parameter int FORNEY_UNITS = mangerton_pkg::FORNEY_UNITS
) (
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic                                 eval_valid,
  input  logic                                 eval_first,
  input  logic                                 eval_last,
  input  logic [mangerton_pkg::SYMBOLS-1:0]    root,
  input  logic [mangerton_pkg::WORD_BITS-1:0]  omega_value,
  input  logic [mangerton_pkg::WORD_BITS-1:0]  lambda_odd_value,
  input  logic [3:0]                           eval_length,

  input  logic                                 in_valid,
  input  logic [mangerton_pkg::WORD_BITS-1:0]  in_data,
  input  logic                                 in_first,
  input  logic                                 in_last,
  input  logic                                 in_frame_start,

  output logic                                 out_valid,
  output logic [mangerton_pkg::WORD_BITS-1:0]  out_data,
  output logic                                 out_first,
  output logic                                 out_last,
  output logic                                 out_frame_start,

  output logic                                 event_valid,
  output logic [2:0]                           event_corrected,
  output logic                                 event_uncorrectable
);

  localparam int SYMBOLS        = mangerton_pkg::SYMBOLS;
  localparam int SYMBOL_BITS    = mangerton_pkg::SYMBOL_BITS;
  localparam int WORD_BITS      = mangerton_pkg::WORD_BITS;
  localparam int T_CORRECT      = mangerton_pkg::T_CORRECT;
  localparam int FORNEY_LATENCY = mangerton_pkg::FORNEY_LATENCY;

  // Follow this instance's FORNEY_UNITS, not the package's
  localparam int QUEUE_CYCLES    = (FORNEY_UNITS == SYMBOLS) ? 0 : ((T_CORRECT + FORNEY_UNITS - 1) / FORNEY_UNITS - 1);
  localparam int CORRECT_LATENCY = FORNEY_LATENCY + QUEUE_CYCLES + 1;
  localparam int WORD_DELAY      = FORNEY_LATENCY + QUEUE_CYCLES;

  // ---------------------------------------------------------------------------
  // Roots taken for correction
  // ---------------------------------------------------------------------------

  // Every root is evaluated. A word is changed only when it is valid and
  // its codeword has L <= 7, which is checked where the error value returns
  // to keep the length compare off the steering path. A locator of eight
  // terms has at most seven roots whatever L is, so the queue bound holds.
  logic                      length_correctable;
  logic [SYMBOLS-1:0]        root_taken;

  assign length_correctable = (eval_length <= 4'(T_CORRECT));
  assign root_taken         = root & {SYMBOLS{eval_valid}};

  // Stage k holds the word that arrived k cycles ago
  logic [WORD_BITS-1:0] word_data        [1:WORD_DELAY];
  logic [WORD_DELAY:1]  word_valid;
  logic [WORD_DELAY:1]  word_first;
  logic [WORD_DELAY:1]  word_last;
  logic [WORD_DELAY:1]  word_frame_start;
  logic [WORD_DELAY:1]  word_correctable;

  // Error values for the word in stage FORNEY_LATENCY + d, by d
  logic [WORD_BITS-1:0] correction [QUEUE_CYCLES+1];

  // ---------------------------------------------------------------------------
  // One evaluator a lane
  // ---------------------------------------------------------------------------

  if (FORNEY_UNITS == SYMBOLS) begin : g_lane_units
    for (genvar j = 0; j < SYMBOLS; j++) begin : g_unit
      logic                   unit_valid;
      logic [SYMBOL_BITS-1:0] unit_error;

      rs_forney #(
        .TAG_BITS (0)
      ) u_forney (
        .clk              (clk),
        .reset            (reset),
        .in_valid         (root_taken[j]),
        .omega_value      (omega_value[SYMBOL_BITS*j +: SYMBOL_BITS]),
        .lambda_odd_value (lambda_odd_value[SYMBOL_BITS*j +: SYMBOL_BITS]),
        .in_tag           (1'b0),
        .out_valid        (unit_valid),
        .error_value      (unit_error),
        .out_tag          ()
      );

      assign correction[0][SYMBOL_BITS*j +: SYMBOL_BITS] = (unit_valid && word_correctable[WORD_DELAY]) ? unit_error : '0;
    end

  // ---------------------------------------------------------------------------
  // Pooled evaluators behind the root queue
  // ---------------------------------------------------------------------------

  end else begin : g_pooled_units
    // Roots are served oldest first. No more than seven come in one codeword
    // and FORNEY_UNITS * (QUEUE_CYCLES + 1) >= 7, so a root waits at most
    // QUEUE_CYCLES cycles, also across a codeword boundary. Roots that find
    // the queue full can only come from a locator with more than seven roots,
    // which the root count flags as uncorrectable, so they are dropped.
    localparam int QUEUE_DEPTH = FORNEY_UNITS * QUEUE_CYCLES;
    localparam int WAIT_BITS   = (QUEUE_CYCLES > 1) ? 2 : 1;
    localparam int TAG_BITS    = WAIT_BITS + 3;

    // Queue entries
    logic [SYMBOL_BITS-1:0] queue_omega   [QUEUE_DEPTH];
    logic [SYMBOL_BITS-1:0] queue_divisor [QUEUE_DEPTH];
    logic [2:0]             queue_lane    [QUEUE_DEPTH];
    logic [WAIT_BITS-1:0]   queue_stamp   [QUEUE_DEPTH];
    logic [2:0]             queue_count;
    logic [QUEUE_DEPTH-1:0] queue_filled;
    logic [WAIT_BITS-1:0]   stamp;

    // Candidate order: queued roots, then this word's roots by lane
    logic [3:0]             root_slot     [SYMBOLS];
    logic [3:0]             candidates;

    always_comb begin
      logic [3:0] rank;
      rank = '0;
      for (int j = 0; j < SYMBOLS; j++) begin
        root_slot[j] = 4'(queue_count) + rank;
        rank         = rank + 4'(root_taken[j]);
      end
      candidates = 4'(queue_count) + rank;
    end

    // Evaluator inputs
    logic                   unit_in_valid [FORNEY_UNITS];
    logic [SYMBOL_BITS-1:0] unit_omega    [FORNEY_UNITS];
    logic [SYMBOL_BITS-1:0] unit_divisor  [FORNEY_UNITS];
    logic [TAG_BITS-1:0]    unit_in_tag   [FORNEY_UNITS];

    for (genvar u = 0; u < FORNEY_UNITS; u++) begin : g_issue
      logic [WAIT_BITS-1:0] waited;

      assign waited = stamp - queue_stamp[u];

      always_comb begin
        unit_in_valid[u] = 1'b0;
        unit_omega[u]    = '0;
        unit_divisor[u]  = '0;
        unit_in_tag[u]   = '0;
        if (queue_filled[u]) begin
          unit_in_valid[u] = 1'b1;
          unit_omega[u]    = queue_omega[u];
          unit_divisor[u]  = queue_divisor[u];
          unit_in_tag[u]   = {waited, queue_lane[u]};
        end else begin
          for (int j = 0; j < SYMBOLS; j++) begin
            if (root_taken[j] && (root_slot[j] == 4'(u))) begin
              unit_in_valid[u] = 1'b1;
              unit_omega[u]    = unit_omega[u] | omega_value[SYMBOL_BITS*j +: SYMBOL_BITS];
              unit_divisor[u]  = unit_divisor[u] | lambda_odd_value[SYMBOL_BITS*j +: SYMBOL_BITS];
              unit_in_tag[u]   = unit_in_tag[u] | TAG_BITS'(j);
            end
          end
        end
      end
    end

    // Queue update
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      localparam int SOURCE = i + FORNEY_UNITS;

      logic                   keep_queued;
      logic [SYMBOL_BITS-1:0] queued_omega;
      logic [SYMBOL_BITS-1:0] queued_divisor;
      logic [2:0]             queued_lane;
      logic [WAIT_BITS-1:0]   queued_stamp;
      logic [SYMBOL_BITS-1:0] arriving_omega;
      logic [SYMBOL_BITS-1:0] arriving_divisor;
      logic [2:0]             arriving_lane;

      if (SOURCE < QUEUE_DEPTH) begin : g_move
        assign keep_queued    = queue_filled[SOURCE];
        assign queued_omega   = queue_omega[SOURCE];
        assign queued_divisor = queue_divisor[SOURCE];
        assign queued_lane    = queue_lane[SOURCE];
        assign queued_stamp   = queue_stamp[SOURCE];
      end else begin : g_no_move
        assign keep_queued    = 1'b0;
        assign queued_omega   = '0;
        assign queued_divisor = '0;
        assign queued_lane    = '0;
        assign queued_stamp   = '0;
      end

      always_comb begin
        arriving_omega   = '0;
        arriving_divisor = '0;
        arriving_lane    = '0;
        for (int j = 0; j < SYMBOLS; j++) begin
          if (root_taken[j] && (root_slot[j] == 4'(SOURCE))) begin
            arriving_omega   = arriving_omega | omega_value[SYMBOL_BITS*j +: SYMBOL_BITS];
            arriving_divisor = arriving_divisor | lambda_odd_value[SYMBOL_BITS*j +: SYMBOL_BITS];
            arriving_lane    = arriving_lane | 3'(j);
          end
        end
      end

      always_ff @(posedge clk) begin
        queue_omega[i]   <= keep_queued ? queued_omega : arriving_omega;
        queue_divisor[i] <= keep_queued ? queued_divisor : arriving_divisor;
        queue_lane[i]    <= keep_queued ? queued_lane : arriving_lane;
        queue_stamp[i]   <= keep_queued ? queued_stamp : stamp;
      end
    end

    // Occupancy is held both as a count and as a fill mask, so that the
    // issue and shift selects come straight from registers.
    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count  <= '0;
        queue_filled <= '0;
        stamp        <= '0;
      end else begin
        stamp <= stamp + 1'b1;
        if (candidates <= 4'(FORNEY_UNITS)) begin
          queue_count <= '0;
        end else if (candidates >= 4'(FORNEY_UNITS + QUEUE_DEPTH)) begin
          queue_count <= 3'(QUEUE_DEPTH);
        end else begin
          queue_count <= 3'(candidates - 4'(FORNEY_UNITS));
        end
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue_filled[i] <= (candidates > 4'(FORNEY_UNITS + i));
        end
      end
    end

    // Evaluators
    logic                   unit_valid [FORNEY_UNITS];
    logic [SYMBOL_BITS-1:0] unit_error [FORNEY_UNITS];
    logic [TAG_BITS-1:0]    unit_tag   [FORNEY_UNITS];

    for (genvar u = 0; u < FORNEY_UNITS; u++) begin : g_unit
      rs_forney #(
        .TAG_BITS (TAG_BITS)
      ) u_forney (
        .clk              (clk),
        .reset            (reset),
        .in_valid         (unit_in_valid[u]),
        .omega_value      (unit_omega[u]),
        .lambda_odd_value (unit_divisor[u]),
        .in_tag           (unit_in_tag[u]),
        .out_valid        (unit_valid[u]),
        .error_value      (unit_error[u]),
        .out_tag          (unit_tag[u])
      );
    end

    // Return by wait and lane
    for (genvar d = 0; d <= QUEUE_CYCLES; d++) begin : g_return
      for (genvar j = 0; j < SYMBOLS; j++) begin : g_lane
        always_comb begin
          correction[d][SYMBOL_BITS*j +: SYMBOL_BITS] = '0;
          for (int u = 0; u < FORNEY_UNITS; u++) begin
            if (unit_valid[u] && word_correctable[FORNEY_LATENCY+d] && (unit_tag[u] == {WAIT_BITS'(d), 3'(j)})) begin
              correction[d][SYMBOL_BITS*j +: SYMBOL_BITS] = correction[d][SYMBOL_BITS*j +: SYMBOL_BITS] | unit_error[u];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word delay and correction
  // ---------------------------------------------------------------------------

  // An error value for a root that waited d cycles returns while its word is
  // in stage FORNEY_LATENCY + d and is added on the way to the next stage.

  for (genvar k = 1; k <= WORD_DELAY; k++) begin : g_word_stage
    if (k == 1) begin : g_enter
      always_ff @(posedge clk) begin
        word_data[k] <= in_data;
      end
    end else if (k - 1 >= FORNEY_LATENCY) begin : g_correct
      always_ff @(posedge clk) begin
        word_data[k] <= word_data[k-1] ^ correction[k-1-FORNEY_LATENCY];
      end
    end else begin : g_delay
      always_ff @(posedge clk) begin
        word_data[k] <= word_data[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= word_data[WORD_DELAY] ^ correction[QUEUE_CYCLES];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid       <= '0;
      word_first       <= '0;
      word_last        <= '0;
      word_frame_start <= '0;
      word_correctable <= '0;
      out_valid        <= 1'b0;
      out_first        <= 1'b0;
      out_last         <= 1'b0;
      out_frame_start  <= 1'b0;
    end else begin
      word_valid       <= {word_valid[WORD_DELAY-1:1], in_valid};
      word_first       <= {word_first[WORD_DELAY-1:1], in_first};
      word_last        <= {word_last[WORD_DELAY-1:1], in_last};
      word_frame_start <= {word_frame_start[WORD_DELAY-1:1], in_frame_start};
      word_correctable <= {word_correctable[WORD_DELAY-1:1], in_valid && length_correctable};
      out_valid        <= word_valid[WORD_DELAY];
      out_first        <= word_first[WORD_DELAY];
      out_last         <= word_last[WORD_DELAY];
      out_frame_start  <= word_frame_start[WORD_DELAY];
    end
  end

  // ---------------------------------------------------------------------------
  // Root count and codeword event
  // ---------------------------------------------------------------------------

  // The count saturates at 8, which is enough to tell it from any L <= 7
  logic [3:0] root_count;
  logic [3:0] codeword_roots;

  always_comb begin
    logic [3:0] sum;
    sum = eval_first ? 4'd0 : root_count;
    for (int j = 0; j < SYMBOLS; j++) begin
      sum = sum + 4'(root[j]);
    end
    codeword_roots = (sum > 4'(T_CORRECT + 1)) ? 4'(T_CORRECT + 1) : sum;
  end

  logic [CORRECT_LATENCY-1:0] event_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      root_count          <= '0;
      event_corrected     <= '0;
      event_uncorrectable <= 1'b0;
      event_pipe          <= '0;
    end else begin
      if (eval_valid) begin
        root_count <= codeword_roots;
      end
      if (eval_valid && eval_last) begin
        if (!length_correctable) begin
          event_corrected <= '0;
        end else if (codeword_roots > 4'(T_CORRECT)) begin
          event_corrected <= 3'(T_CORRECT);
        end else begin
          event_corrected <= codeword_roots[2:0];
        end
        event_uncorrectable <= !length_correctable || (codeword_roots != eval_length);
      end
      event_pipe <= {event_pipe[CORRECT_LATENCY-2:0], eval_valid && eval_last};
    end
  end

  assign event_valid = event_pipe[CORRECT_LATENCY-1];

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

  first_aligned : assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    (in_valid && eval_valid) |-> (in_first == eval_first)
  );

endmodule
