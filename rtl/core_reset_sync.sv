// -----------------------------------------------------------------------------
// core_reset_sync.sv
// Core reset synchronizer, synchronous assert and release
// -----------------------------------------------------------------------------

module core_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Assertion waits for a clock edge as well as release. The handshake outputs
  // gated by this reset then change only after an edge, on the same edge as
  // the logic behind them.
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  // Held inactive in scan so that shift reaches every flop
  assign reset = ~second_stage & ~scan_mode;

endmodule
