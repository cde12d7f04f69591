// -----------------------------------------------------------------------------
// link_health.sv
// Health windows, totals and the link mask
// -----------------------------------------------------------------------------

module link_health
  import mangerton_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [LINKS-1:0]        codeword_done,
  input  logic [LINKS-1:0][2:0]   codeword_corrected,
  input  logic [LINKS-1:0]        codeword_uncorrectable,
  input  logic [LINKS-1:0]        lock,
  input  logic                    link_in_reset,

  input  logic [3:0]              window_exponent,
  input  logic [LINKS-1:0][15:0]  threshold_corrected,
  input  logic [LINKS-1:0][15:0]  threshold_uncorrectable,
  input  logic [LINKS-1:0]        mask_force_next,
  input  logic [LINKS-1:0]        clear_corrected,
  input  logic [LINKS-1:0]        clear_uncorrectable,
  input  logic [LINKS-1:0]        clear_codewords,

  output logic [LINKS-1:0][15:0]  window_corrected,
  output logic [LINKS-1:0][15:0]  window_uncorrectable,
  output logic [LINKS-1:0][31:0]  corrected_total,
  output logic [LINKS-1:0][31:0]  uncorrectable_total,
  output logic [LINKS-1:0][31:0]  codeword_total,
  output logic [LINKS-1:0]        health_masked,
  output logic [LINKS-1:0]        link_mask
);

  // ---------------------------------------------------------------------------
  // Link reset hold
  // ---------------------------------------------------------------------------

  // The event toggle is reset with its link and may flip once as the reset
  // ends. Events stay ignored for two cycles after the synchronized reset flag
  // falls, so that this flip is never counted even for the shortest reset.
  logic [1:0] reset_hold;
  logic       ignoring;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_hold <= '0;
    end else begin
      reset_hold <= {reset_hold[0], link_in_reset};
    end
  end

  assign ignoring = link_in_reset || reset_hold != '0;

  // ---------------------------------------------------------------------------
  // Window length
  // ---------------------------------------------------------------------------

  // Index of the last codeword of a window of 2^W codewords
  logic [11:0] window_last;

  assign window_last = ~(12'hFFF << window_exponent);

  // ---------------------------------------------------------------------------
  // Per link
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0] health_next;
  logic [LINKS-1:0] restart;

  assign restart = ~lock | {LINKS{link_in_reset}};

  for (genvar k = 0; k < LINKS; k++) begin : gen_link

    // -------------------------------------------------------------------------
    // Counted codeword
    // -------------------------------------------------------------------------

    logic       taken;
    logic       counted;
    logic [2:0] corrected;
    logic       uncorrectable;

    assign taken = codeword_done[k] && !ignoring;

    always_ff @(posedge clk) begin
      if (reset) begin
        counted <= 1'b0;
      end else begin
        counted <= taken;
      end
    end

    // Increments, zero in a cycle without a counted codeword
    always_ff @(posedge clk) begin
      corrected     <= taken ? codeword_corrected[k] : '0;
      uncorrectable <= taken && codeword_uncorrectable[k];
    end

    // -------------------------------------------------------------------------
    // Window
    // -------------------------------------------------------------------------

    // A window is judged in the cycle after its last codeword is added, from
    // the registered sums. A threshold written in that cycle therefore applies
    // from the next window on.
    logic        judging;
    logic [11:0] codewords;
    logic [15:0] corrected_sum;
    logic [15:0] uncorrectable_sum;
    logic [16:0] corrected_wide;
    logic [16:0] uncorrectable_wide;
    logic        window_full;
    logic        over;

    assign corrected_wide     = {1'b0, corrected_sum} + 17'(corrected);
    assign uncorrectable_wide = {1'b0, uncorrectable_sum} + 17'(uncorrectable);

    // A shorter window written mid-window ends at the next codeword
    assign window_full = judging ? window_last == '0 : codewords >= window_last;

    always_ff @(posedge clk) begin
      if (reset) begin
        judging <= 1'b0;
      end else begin
        judging <= counted && !restart[k] && window_full;
      end
    end

    // A codeword counted while the last window is judged opens the next one
    always_ff @(posedge clk) begin
      if (reset || restart[k]) begin
        codewords         <= '0;
        corrected_sum     <= '0;
        uncorrectable_sum <= '0;
      end else if (judging) begin
        codewords         <= 12'(counted);
        corrected_sum     <= 16'(corrected);
        uncorrectable_sum <= 16'(uncorrectable);
      end else if (counted) begin
        codewords         <= codewords + 1'b1;
        corrected_sum     <= corrected_wide[16] ? 16'hFFFF : corrected_wide[15:0];
        uncorrectable_sum <= uncorrectable_wide[16] ? 16'hFFFF : uncorrectable_wide[15:0];
      end
    end

    assign over = corrected_sum > threshold_corrected[k] || uncorrectable_sum > threshold_uncorrectable[k];

    assign health_next[k] = judging ? over : health_masked[k];

    always_ff @(posedge clk) begin
      if (reset) begin
        window_corrected[k]     <= '0;
        window_uncorrectable[k] <= '0;
        health_masked[k]        <= 1'b0;
      end else if (judging) begin
        window_corrected[k]     <= corrected_sum;
        window_uncorrectable[k] <= uncorrectable_sum;
        health_masked[k]        <= over;
      end
    end

    // -------------------------------------------------------------------------
    // Totals
    // -------------------------------------------------------------------------

    logic [2:0][31:0] total;
    logic [2:0][2:0]  increment;
    logic [2:0]       clear_total;

    assign increment[0]   = corrected;
    assign increment[1]   = {2'b00, uncorrectable};
    assign increment[2]   = {2'b00, counted};
    assign clear_total[0] = clear_corrected[k];
    assign clear_total[1] = clear_uncorrectable[k];
    assign clear_total[2] = clear_codewords[k];

    for (genvar j = 0; j < 3; j++) begin : gen_total

      // The upper half steps in parallel with the lower sum, and the lower
      // carry only selects it.
      logic [16:0] lower_sum;
      logic [15:0] upper_step;
      logic        saturate;
      logic [31:0] total_next;

      assign lower_sum  = {1'b0, total[j][15:0]} + 17'(increment[j]);
      assign upper_step = total[j][31:16] + 1'b1;
      assign saturate   = lower_sum[16] && total[j][31:16] == 16'hFFFF;
      assign total_next = saturate ? '1 : {lower_sum[16] ? upper_step : total[j][31:16], lower_sum[15:0]};

      // A clear in the cycle of an increment leaves the increment alone
      always_ff @(posedge clk) begin
        if (reset) begin
          total[j] <= '0;
        end else if (clear_total[j]) begin
          total[j] <= 32'(increment[j]);
        end else begin
          total[j] <= total_next;
        end
      end

    end

    assign corrected_total[k]     = total[0];
    assign uncorrectable_total[k] = total[1];
    assign codeword_total[k]      = total[2];

  end

  // ---------------------------------------------------------------------------
  // Link mask
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0] mask_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_register <= '1;
    end else begin
      mask_register <= ~lock | {LINKS{link_in_reset}} | health_next | mask_force_next;
    end
  end

  // Same flop as the reset of the logic, so the mask rises on the edge that
  // enters core reset
  assign link_mask = mask_register | {LINKS{reset}};

endmodule
