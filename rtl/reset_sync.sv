// -----------------------------------------------------------------------------
// reset_sync.sv
// Asynchronous-assert, synchronous-release reset synchronizer
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Held inactive in scan so that shift reaches every flop
  assign reset = ~second_stage & ~scan_mode;

endmodule
