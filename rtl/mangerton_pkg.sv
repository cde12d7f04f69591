// -----------------------------------------------------------------------------
// mangerton_pkg.sv
// Code, framing and sizing constants
// -----------------------------------------------------------------------------

package mangerton_pkg;

  // ---------------------------------------------------------------------------
  // Bundle
  // ---------------------------------------------------------------------------
  localparam int LINKS           = 4;
  localparam int SYMBOLS         = 5;              // symbols per link per cycle
  localparam int SYMBOL_BITS     = 10;
  localparam int WORD_BITS       = SYMBOLS * SYMBOL_BITS;

  // ---------------------------------------------------------------------------
  // Code: RS(520, 506) over GF(2^10), p(x) = x^10 + x^3 + 1, roots alpha^0..13
  // ---------------------------------------------------------------------------
  localparam int FIELD_POLY      = 11'h409;
  localparam int CODE_SYMBOLS    = 520;
  localparam int DATA_SYMBOLS    = 506;
  localparam int PARITY_SYMBOLS  = 14;
  localparam int T_CORRECT       = 7;
  localparam int CODEWORD_CYCLES = CODE_SYMBOLS / SYMBOLS;   // 104

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  localparam int FRAME_CODEWORDS = 16;
  localparam int FRAME_CYCLES    = FRAME_CODEWORDS * CODEWORD_CYCLES;  // 1664
  localparam int FRAME_WORDS     = 1265;           // 64-bit payload words a frame
  localparam logic [SYMBOL_BITS-1:0] MARKER_0 = 10'h2F1;
  localparam logic [SYMBOL_BITS-1:0] MARKER_1 = 10'h0D6;
  localparam logic [SYMBOL_BITS-1:0] MARKER_2 = 10'h1BA;
  localparam logic [SYMBOL_BITS-1:0] MARKER_3 = 10'h34C;

  // ---------------------------------------------------------------------------
  // Decoder sizing
  // ---------------------------------------------------------------------------
  // Forney evaluators per link, 2 to 5. Set from the first synthesis's count.
  localparam int FORNEY_UNITS    = 2;

  // ---------------------------------------------------------------------------
  // Decoder pipeline, in link cycles
  // ---------------------------------------------------------------------------
  localparam int SYNDROME_LATENCY = 2;             // last word to syndrome hand-off
  localparam int SOLVER_CYCLES    = 56;            // hand-off to solver done
  localparam int CHIEN_LATENCY    = 3;             // solver done to word 0 results
  localparam int FORNEY_LATENCY   = 6;
  localparam int QUEUE_CYCLES     = (FORNEY_UNITS == 5) ? 0 : ((T_CORRECT + FORNEY_UNITS - 1) / FORNEY_UNITS - 1);
  localparam int CORRECT_LATENCY  = FORNEY_LATENCY + QUEUE_CYCLES + 1;
  localparam int DELAY_CYCLES     = (CODEWORD_CYCLES - 1) + SYNDROME_LATENCY + SOLVER_CYCLES + CHIEN_LATENCY;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  localparam int DELAY_DEPTH     = 256;
  localparam int DESKEW_DEPTH    = 256;
  localparam int DESKEW_ADDR     = 8;
  localparam int LATE_WORDS      = 168;            // skew limit on the write side

endpackage
