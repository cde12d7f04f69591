// -----------------------------------------------------------------------------
// fec_tb_pkg.sv
// Reference code, framing and random streams for the bench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package fec_tb_pkg;

  // ---------------------------------------------------------------------------
  // Code and framing
  // ---------------------------------------------------------------------------
  localparam int LINKS           = 4;
  localparam int CODE_SYMBOLS    = 520;
  localparam int DATA_SYMBOLS    = 506;
  localparam int PARITY_SYMBOLS  = 14;
  localparam int T_CORRECT       = 7;
  localparam int CODEWORD_CYCLES = 104;
  localparam int FRAME_CODEWORDS = 16;
  localparam int FRAME_CYCLES    = FRAME_CODEWORDS * CODEWORD_CYCLES;
  localparam int FRAME_SYMBOLS   = FRAME_CODEWORDS * DATA_SYMBOLS;
  localparam int FRAME_WORDS     = 1265;
  localparam int FRAME_BITS      = 80960;
  localparam int FIELD_ORDER     = 1023;
  localparam int FIELD_POLY      = 'h409;

  localparam int MARKER_SYMBOL [4] = '{'h2F1, 'h0D6, 'h1BA, 'h34C};

  // ---------------------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------------------
  // One xorshift stream per user keeps the stimulus identical in every
  // simulator, whatever order processes wake in at one time step.
  localparam int STREAMS        = 12;
  localparam int STREAM_READY   = 8;
  localparam int STREAM_TEST    = 9;
  localparam int STREAM_GARBAGE = 10;
  localparam int STREAM_SELF    = 11;

  longint unsigned stream_state [STREAMS];

  function automatic void seed_streams(int unsigned seed);
    for (int s = 0; s < STREAMS; s++) begin
      stream_state[s] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ (64'(s + 1) * 64'hBF58_476D_1CE4_E5B9);
      if (stream_state[s] == 0)
        stream_state[s] = 64'h1;
    end
  endfunction

  function automatic longint unsigned next_random(int s);
    longint unsigned x;
    x = stream_state[s];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    stream_state[s] = x;
    return x;
  endfunction

  function automatic int below(int s, int n);
    longint unsigned x;
    x = next_random(s) >> 24;
    return int'(x % longint'(n));
  endfunction

  function automatic int between(int s, int low, int high);
    return low + below(s, high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Field GF(2^10), p(x) = x^10 + x^3 + 1
  // ---------------------------------------------------------------------------
  int field_exp [2 * FIELD_ORDER];
  int field_log [1024];
  int generator [PARITY_SYMBOLS + 1];
  int reduced_generator [PARITY_SYMBOLS];     // g(x) / (x + 1)

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  function automatic int gf_inv(int a);
    if (a == 0)
      return 0;
    return field_exp[(FIELD_ORDER - field_log[a]) % FIELD_ORDER];
  endfunction

  function automatic int gf_alpha(int e);
    int r;
    r = e % FIELD_ORDER;
    if (r < 0)
      r += FIELD_ORDER;
    return field_exp[r];
  endfunction

  function automatic void field_setup();
    int x;
    int next [PARITY_SYMBOLS + 1];

    x = 1;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      field_exp[i]               = x;
      field_exp[i + FIELD_ORDER] = x;
      field_log[x]               = i;
      x = x << 1;
      if (x & 'h400)
        x = x ^ FIELD_POLY;
    end
    field_log[0] = 0;

    // g(x) = (x + a^0)(x + a^1) ... (x + a^13), coefficient of x^i at [i]
    for (int i = 0; i <= PARITY_SYMBOLS; i++)
      generator[i] = 0;
    generator[0] = 1;
    for (int r = 0; r < PARITY_SYMBOLS; r++) begin
      for (int i = 0; i <= PARITY_SYMBOLS; i++)
        next[i] = gf_mul(generator[i], gf_alpha(r)) ^ ((i > 0) ? generator[i - 1] : 0);
      generator = next;
    end

    // g(x) / (x + 1) by synthetic division at the root 1
    reduced_generator[PARITY_SYMBOLS - 1] = generator[PARITY_SYMBOLS];
    for (int i = PARITY_SYMBOLS - 1; i >= 1; i--)
      reduced_generator[i - 1] = generator[i] ^ reduced_generator[i];
  endfunction

  // ---------------------------------------------------------------------------
  // Codeword scratch, time order
  // ---------------------------------------------------------------------------
  // Index j holds the coefficient of x^(519 - j), so j = 0 is first on the
  // link and j = 506..519 are the parity symbols.
  int sent     [CODE_SYMBOLS];
  int received [CODE_SYMBOLS];
  int decoded  [CODE_SYMBOLS];
  bit touched  [CODE_SYMBOLS];

  int decode_length;
  int decode_roots;
  int decode_corrected;
  bit decode_uncorrectable;
  int syndrome [PARITY_SYMBOLS];

  function automatic void encode();
    int parity [PARITY_SYMBOLS];
    int feedback;

    for (int i = 0; i < PARITY_SYMBOLS; i++)
      parity[i] = 0;
    for (int j = 0; j < DATA_SYMBOLS; j++) begin
      feedback = sent[j] ^ parity[PARITY_SYMBOLS - 1];
      for (int i = PARITY_SYMBOLS - 1; i >= 1; i--)
        parity[i] = parity[i - 1] ^ gf_mul(generator[i], feedback);
      parity[0] = gf_mul(generator[0], feedback);
    end
    for (int i = 0; i < PARITY_SYMBOLS; i++)
      sent[DATA_SYMBOLS + i] = parity[PARITY_SYMBOLS - 1 - i];
  endfunction

  function automatic void compute_syndromes();
    int s;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      s = 0;
      for (int j = 0; j < CODE_SYMBOLS; j++)
        s = gf_mul(s, field_exp[i]) ^ received[j];
      syndrome[i] = s;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference decoder
  // ---------------------------------------------------------------------------
  // Berlekamp-Massey gives the register length L. A codeword is uncorrectable
  // when L > 7 or when the roots found among the 520 positions differ in
  // number from L. Corrections found before the count is known stand.
  function automatic void decode_received();
    int lambda [PARITY_SYMBOLS + 1];
    int previous [PARITY_SYMBOLS + 1];
    int saved [PARITY_SYMBOLS + 1];
    int omega [T_CORRECT];
    int length;
    int shift;
    int last_discrepancy;
    int discrepancy;
    int scale;
    bit clean;
    int x_inverse;
    int lambda_value;
    int odd_value;
    int omega_value;
    int term;

    for (int j = 0; j < CODE_SYMBOLS; j++)
      decoded[j] = received[j];
    compute_syndromes();

    clean = 1;
    for (int i = 0; i < PARITY_SYMBOLS; i++)
      if (syndrome[i] != 0)
        clean = 0;
    decode_length        = 0;
    decode_roots         = 0;
    decode_corrected     = 0;
    decode_uncorrectable = 0;
    if (clean)
      return;

    // Berlekamp-Massey
    for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
      lambda[i]   = 0;
      previous[i] = 0;
    end
    lambda[0]        = 1;
    previous[0]      = 1;
    length           = 0;
    shift            = 1;
    last_discrepancy = 1;
    for (int n = 0; n < PARITY_SYMBOLS; n++) begin
      discrepancy = syndrome[n];
      for (int i = 1; i <= length; i++)
        discrepancy ^= gf_mul(lambda[i], syndrome[n - i]);
      if (discrepancy == 0) begin
        shift++;
      end else begin
        scale = gf_mul(discrepancy, gf_inv(last_discrepancy));
        saved = lambda;
        for (int i = shift; i <= PARITY_SYMBOLS; i++)
          lambda[i] ^= gf_mul(scale, previous[i - shift]);
        if (2 * length <= n) begin
          length           = n + 1 - length;
          previous         = saved;
          last_discrepancy = discrepancy;
          shift            = 1;
        end else begin
          shift++;
        end
      end
    end
    decode_length = length;

    if (length > T_CORRECT) begin
      decode_uncorrectable = 1;
      return;
    end

    // Omega = S * Lambda mod x^14, kept to degree 6
    for (int i = 0; i < T_CORRECT; i++) begin
      omega[i] = 0;
      for (int k = 0; k <= i; k++)
        omega[i] ^= gf_mul(lambda[k], syndrome[i - k]);
    end

    // Chien search and Forney over the 520 positions
    for (int p = 0; p < CODE_SYMBOLS; p++) begin
      x_inverse    = gf_alpha(-p);
      lambda_value = 0;
      odd_value    = 0;
      term         = 1;
      for (int k = 0; k <= T_CORRECT; k++) begin
        lambda_value ^= gf_mul(lambda[k], term);
        if (k % 2 == 1)
          odd_value ^= gf_mul(lambda[k], term);
        term = gf_mul(term, x_inverse);
      end
      if (lambda_value == 0) begin
        omega_value = 0;
        term        = 1;
        for (int k = 0; k < T_CORRECT; k++) begin
          omega_value ^= gf_mul(omega[k], term);
          term = gf_mul(term, x_inverse);
        end
        decode_roots++;
        decoded[CODE_SYMBOLS - 1 - p] ^= gf_mul(omega_value, gf_inv(odd_value));
      end
    end
    decode_corrected     = decode_roots;
    decode_uncorrectable = (decode_roots != length);
  endfunction

  // ---------------------------------------------------------------------------
  // Error patterns on the received codeword
  // ---------------------------------------------------------------------------
  function automatic void clear_errors();
    for (int j = 0; j < CODE_SYMBOLS; j++) begin
      received[j] = sent[j];
      touched[j]  = 0;
    end
  endfunction

  function automatic int error_count();
    int n;
    n = 0;
    for (int j = 0; j < CODE_SYMBOLS; j++)
      if (received[j] != sent[j])
        n++;
    return n;
  endfunction

  // Distinct positions in [first, last], each given a nonzero error
  function automatic void add_random_errors(int s, int count, int first, int last);
    int j;
    int placed;
    placed = 0;
    while (placed < count) begin
      j = between(s, first, last);
      if (!touched[j]) begin
        touched[j]  = 1;
        received[j] = received[j] ^ between(s, 1, 1023);
        placed++;
      end
    end
  endfunction

  function automatic void add_burst(int s, int first, int count);
    for (int j = first; j < first + count; j++) begin
      touched[j]  = 1;
      received[j] = received[j] ^ between(s, 1, 1023);
    end
  endfunction

  // x^k * g(x) / (x + 1) lies on every root but a^0, so S0 != 0 and
  // S1..S13 = 0, which gives L = 1 with a constant Lambda and no roots.
  function automatic void add_reduced_generator(int k);
    int j;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      j = CODE_SYMBOLS - 1 - (k + i);
      touched[j]  = 1;
      received[j] = received[j] ^ reduced_generator[i];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Self test of the reference code
  // ---------------------------------------------------------------------------
  function automatic int self_test();
    int failures;
    int order;
    int value;
    failures = 0;

    // a = x is primitive
    order = 0;
    value = 1;
    do begin
      value = gf_mul(value, 2);
      order++;
    end while (value != 1 && order < 2000);
    if (order != FIELD_ORDER)
      failures++;

    // g(a^i) = 0 for i = 0..13
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      value = 0;
      for (int k = PARITY_SYMBOLS; k >= 0; k--)
        value = gf_mul(value, gf_alpha(i)) ^ generator[k];
      if (value != 0)
        failures++;
    end

    // encoded word has zero syndromes, seven errors are corrected
    for (int trial = 0; trial < 4; trial++) begin
      for (int j = 0; j < DATA_SYMBOLS; j++)
        sent[j] = below(STREAM_SELF, 1024);
      encode();
      clear_errors();
      decode_received();
      if (decode_length != 0 || decode_roots != 0 || decode_uncorrectable)
        failures++;
      add_random_errors(STREAM_SELF, 1 + 2 * trial, 0, CODE_SYMBOLS - 1);
      decode_received();
      if (decode_uncorrectable || decode_roots != 1 + 2 * trial || decode_length != 1 + 2 * trial)
        failures++;
      for (int j = 0; j < CODE_SYMBOLS; j++)
        if (decoded[j] != sent[j])
          failures++;
    end

    // eight errors are never taken as a valid correction here
    clear_errors();
    add_random_errors(STREAM_SELF, 8, 0, CODE_SYMBOLS - 1);
    decode_received();
    if (!decode_uncorrectable)
      failures++;

    // the reduced generator pattern is uncorrectable with L = 1 and no roots
    clear_errors();
    add_reduced_generator(40);
    if (error_count() != PARITY_SYMBOLS)
      failures++;
    decode_received();
    if (decode_length != 1 || decode_roots != 0 || !decode_uncorrectable)
      failures++;
    for (int j = 0; j < CODE_SYMBOLS; j++)
      if (decoded[j] != received[j])
        failures++;
    for (int i = 1; i < PARITY_SYMBOLS; i++)
      if (syndrome[i] != 0)
        failures++;
    if (syndrome[0] == 0)
      failures++;
    return failures;
  endfunction

endpackage
