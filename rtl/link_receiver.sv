// -----------------------------------------------------------------------------
// link_receiver.sv
// Core-side synchronizers and captures of one link
// -----------------------------------------------------------------------------

module link_receiver
  import mangerton_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [9:0]             write_pointer_gray,
  input  logic [9:0]             frame_start_pointer,
  input  logic                   frame_start_toggle,
  input  logic                   event_toggle,
  input  logic [2:0]             event_corrected,
  input  logic                   event_uncorrectable,
  input  logic                   locked,
  input  logic                   lane_mismatch,
  input  logic [SYMBOL_BITS-1:0] lane_seen,

  output logic [9:0]             write_count,
  output logic                   frame_start,
  output logic [9:0]             frame_start_count,
  output logic [SYMBOL_BITS-1:0] lane_symbol,
  output logic                   codeword_done,
  output logic [2:0]             codeword_corrected,
  output logic                   codeword_uncorrectable,
  output logic                   lock,
  output logic                   mismatch
);

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic [9:0] pointer_gray;
  logic [9:0] pointer_binary;

  for (genvar b = 0; b < 10; b++) begin : gen_pointer_bit
    sync_cell u_pointer_sync (
      .clk (clk),
      .d   (write_pointer_gray[b]),
      .q   (pointer_gray[b])
    );
  end

  for (genvar b = 0; b < 10; b++) begin : gen_binary_bit
    assign pointer_binary[b] = ^pointer_gray[9:b];
  end

  always_ff @(posedge clk) begin
    write_count <= pointer_binary;
  end

  // ---------------------------------------------------------------------------
  // Frame start
  // ---------------------------------------------------------------------------

  // The toggle takes one stage more than the lock level and the link reset
  // flag, so that the flip caused by a link reset is never seen ahead of the
  // reset itself.
  logic frame_toggle_synced;
  logic frame_toggle_late;
  logic frame_toggle_seen;
  logic frame_edge;

  sync_cell u_frame_sync (
    .clk (clk),
    .d   (frame_start_toggle),
    .q   (frame_toggle_synced)
  );

  always_ff @(posedge clk) begin
    frame_toggle_late <= frame_toggle_synced;
    frame_toggle_seen <= frame_toggle_late;
  end

  assign frame_edge = frame_toggle_late != frame_toggle_seen;

  // Pointer and lane symbol are held since before the flip
  always_ff @(posedge clk) begin
    if (frame_edge) begin
      frame_start_count <= frame_start_pointer;
      lane_symbol       <= lane_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Health event
  // ---------------------------------------------------------------------------

  logic event_toggle_synced;
  logic event_toggle_late;
  logic event_toggle_seen;
  logic event_edge;

  sync_cell u_event_sync (
    .clk (clk),
    .d   (event_toggle),
    .q   (event_toggle_synced)
  );

  always_ff @(posedge clk) begin
    event_toggle_late <= event_toggle_synced;
    event_toggle_seen <= event_toggle_late;
  end

  assign event_edge = event_toggle_late != event_toggle_seen;

  always_ff @(posedge clk) begin
    if (event_edge) begin
      codeword_corrected     <= event_corrected;
      codeword_uncorrectable <= event_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_done <= 1'b0;
    end else begin
      codeword_done <= event_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Levels
  // ---------------------------------------------------------------------------

  sync_cell u_lock_sync (
    .clk (clk),
    .d   (locked),
    .q   (lock)
  );

  sync_cell u_mismatch_sync (
    .clk (clk),
    .d   (lane_mismatch),
    .q   (mismatch)
  );

endmodule
