// -----------------------------------------------------------------------------
// delay_line.sv
// Fixed delay of the aligned word stream
// -----------------------------------------------------------------------------

module delay_line
  import mangerton_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_frame_start,

  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_frame_start
);

  localparam int ADDRESS_BITS = 8;
  localparam int BANK_BITS    = ADDRESS_BITS - 1;

  // One cycle in the macro and one in the output register
  localparam int READ_LAG     = DELAY_CYCLES - 2;

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_live;
  logic                    read_live_delayed;
  logic                    read_bank;

  // Nothing is read back until its address has been written since reset
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address     <= '0;
      read_address      <= ADDRESS_BITS'(-READ_LAG);
      read_live         <= 1'b0;
      read_live_delayed <= 1'b0;
    end else begin
      write_address     <= write_address + 1'b1;
      read_address      <= read_address + 1'b1;
      read_live_delayed <= read_live;
      if (read_address == '1) begin
        read_live <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_address[BANK_BITS];
  end

  // ---------------------------------------------------------------------------
  // Two banks, selected by the top address bit
  // ---------------------------------------------------------------------------

  logic [63:0] stored_word;
  logic [63:0] bank_data [2];

  assign stored_word = {10'b0, in_valid, in_first, in_last, in_frame_start, in_data};

  regfile_128x64 u_bank0 (
    .write_clock   (clk),
    .write_enable  (!write_address[BANK_BITS]),
    .write_address (write_address[BANK_BITS-1:0]),
    .write_data    (stored_word),
    .read_clock    (clk),
    .read_enable   (!read_address[BANK_BITS]),
    .read_address  (read_address[BANK_BITS-1:0]),
    .read_data     (bank_data[0])
  );

  regfile_128x64 u_bank1 (
    .write_clock   (clk),
    .write_enable  (write_address[BANK_BITS]),
    .write_address (write_address[BANK_BITS-1:0]),
    .write_data    (stored_word),
    .read_clock    (clk),
    .read_enable   (read_address[BANK_BITS]),
    .read_address  (read_address[BANK_BITS-1:0]),
    .read_data     (bank_data[1])
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [63:0] read_word;

  assign read_word = bank_data[read_bank];

  always_ff @(posedge clk) begin
    out_data <= read_word[WORD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid       <= 1'b0;
      out_first       <= 1'b0;
      out_last        <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_valid       <= read_live_delayed && read_word[WORD_BITS+3];
      out_first       <= read_live_delayed && read_word[WORD_BITS+2];
      out_last        <= read_live_delayed && read_word[WORD_BITS+1];
      out_frame_start <= read_live_delayed && read_word[WORD_BITS];
    end
  end

endmodule
