// -----------------------------------------------------------------------------
// fec_link.sv
// One link: marker lock, decoder and deskew write
// -----------------------------------------------------------------------------

module fec_link
  import mangerton_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   link_clk,
  input  logic                   link_reset,

  input  logic [WORD_BITS-1:0]   phy_data,
  input  logic                   phy_valid,

  input  logic                   core_clk,
  input  logic                   read_enable,
  input  logic [DESKEW_ADDR-1:0] read_address,
  output logic [63:0]            read_data,

  output logic [9:0]             write_pointer_gray,
  output logic [9:0]             frame_start_pointer,
  output logic [SYMBOL_BITS-1:0] frame_start_lane,
  output logic                   frame_start_toggle,

  output logic                   event_toggle,
  output logic [2:0]             event_corrected,
  output logic                   event_uncorrectable,

  output logic                   locked,
  output logic                   lane_mismatch,
  output logic [SYMBOL_BITS-1:0] lane_seen
);

  localparam int LAMBDA_BITS = (T_CORRECT + 1) * SYMBOL_BITS;
  localparam int OMEGA_BITS  = T_CORRECT * SYMBOL_BITS;

  // ---------------------------------------------------------------------------
  // Marker lock
  // ---------------------------------------------------------------------------

  logic                 aligned_valid;
  logic [WORD_BITS-1:0] aligned_data;
  logic                 aligned_first;
  logic                 aligned_last;
  logic                 aligned_frame_start;

  marker_lock #(
    .LANE (LANE)
  ) u_marker_lock (
    .clk              (link_clk),
    .reset            (link_reset),
    .phy_data         (phy_data),
    .phy_valid        (phy_valid),
    .word_valid       (aligned_valid),
    .word_data        (aligned_data),
    .word_first       (aligned_first),
    .word_last        (aligned_last),
    .word_frame_start (aligned_frame_start),
    .locked           (locked),
    .lane_mismatch    (lane_mismatch),
    .lane_seen        (lane_seen)
  );

  // ---------------------------------------------------------------------------
  // Syndromes and delay line
  // ---------------------------------------------------------------------------

  logic                                  syndrome_valid;
  logic [PARITY_SYMBOLS*SYMBOL_BITS-1:0] syndromes;

  rs_syndrome u_syndrome (
    .clk        (link_clk),
    .reset      (link_reset),
    .word_valid (aligned_valid),
    .word_data  (aligned_data),
    .word_first (aligned_first),
    .word_last  (aligned_last),
    .syn_valid  (syndrome_valid),
    .syndromes  (syndromes)
  );

  logic                 delayed_valid;
  logic [WORD_BITS-1:0] delayed_data;
  logic                 delayed_first;
  logic                 delayed_last;
  logic                 delayed_frame_start;

  delay_line u_delay_line (
    .clk             (link_clk),
    .reset           (link_reset),
    .in_valid        (aligned_valid),
    .in_data         (aligned_data),
    .in_first        (aligned_first),
    .in_last         (aligned_last),
    .in_frame_start  (aligned_frame_start),
    .out_valid       (delayed_valid),
    .out_data        (delayed_data),
    .out_first       (delayed_first),
    .out_last        (delayed_last),
    .out_frame_start (delayed_frame_start)
  );

  // ---------------------------------------------------------------------------
  // Key equation and Chien search
  // ---------------------------------------------------------------------------

  logic                   solver_done;
  logic [LAMBDA_BITS-1:0] lambda;
  logic [OMEGA_BITS-1:0]  omega;
  logic [3:0]             length;

  rs_solver u_solver (
    .clk       (link_clk),
    .reset     (link_reset),
    .start     (syndrome_valid),
    .syndromes (syndromes),
    .done      (solver_done),
    .lambda    (lambda),
    .omega     (omega),
    .length    (length)
  );

  logic                 eval_valid;
  logic                 eval_first;
  logic                 eval_last;
  logic [SYMBOLS-1:0]   root;
  logic [WORD_BITS-1:0] omega_value;
  logic [WORD_BITS-1:0] lambda_odd_value;
  logic [3:0]           eval_length;

  rs_chien u_chien (
    .clk              (link_clk),
    .reset            (link_reset),
    .load             (solver_done),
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

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  logic                 corrected_valid;
  logic [WORD_BITS-1:0] corrected_data;
  logic                 corrected_first;
  logic                 corrected_last;
  logic                 corrected_frame_start;

  logic                 codeword_event;
  logic [2:0]           codeword_corrected;
  logic                 codeword_uncorrectable;

  rs_correct u_correct (
    .clk                 (link_clk),
    .reset               (link_reset),
    .eval_valid          (eval_valid),
    .eval_first          (eval_first),
    .eval_last           (eval_last),
    .root                (root),
    .omega_value         (omega_value),
    .lambda_odd_value    (lambda_odd_value),
    .eval_length         (eval_length),
    .in_valid            (delayed_valid),
    .in_data             (delayed_data),
    .in_first            (delayed_first),
    .in_last             (delayed_last),
    .in_frame_start      (delayed_frame_start),
    .out_valid           (corrected_valid),
    .out_data            (corrected_data),
    .out_first           (corrected_first),
    .out_last            (corrected_last),
    .out_frame_start     (corrected_frame_start),
    .event_valid         (codeword_event),
    .event_corrected     (codeword_corrected),
    .event_uncorrectable (codeword_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Deskew write
  // ---------------------------------------------------------------------------

  logic                   buffer_write_enable;
  logic [DESKEW_ADDR-1:0] buffer_write_address;
  logic [63:0]            buffer_write_data;

  deskew_writer u_deskew_writer (
    .clk                 (link_clk),
    .reset               (link_reset),
    .in_valid            (corrected_valid),
    .in_data             (corrected_data),
    .in_first            (corrected_first),
    .in_last             (corrected_last),
    .in_frame_start      (corrected_frame_start),
    .in_lane             (lane_seen),
    .write_enable        (buffer_write_enable),
    .write_address       (buffer_write_address),
    .write_data          (buffer_write_data),
    .write_pointer_gray  (write_pointer_gray),
    .frame_start_pointer (frame_start_pointer),
    .frame_start_lane    (frame_start_lane),
    .frame_start_toggle  (frame_start_toggle)
  );

  deskew_buffer u_deskew_buffer (
    .write_clock   (link_clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clock    (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Health event toggle
  // ---------------------------------------------------------------------------

  // The held values settle one cycle ahead of the flip that announces them.
  // They are held through a link reset, since the core may still be capturing
  // them on a flip made before it.
  logic event_pending;

  always_ff @(posedge link_clk) begin
    if (codeword_event) begin
      event_corrected     <= codeword_corrected;
      event_uncorrectable <= codeword_uncorrectable;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      event_pending <= 1'b0;
      event_toggle  <= 1'b0;
    end else begin
      event_pending <= codeword_event;
      if (event_pending) begin
        event_toggle <= !event_toggle;
      end
    end
  end

endmodule
