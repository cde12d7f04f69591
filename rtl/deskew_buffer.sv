// -----------------------------------------------------------------------------
// deskew_buffer.sv
// Two-clock payload buffer of one link
// -----------------------------------------------------------------------------

module deskew_buffer
  import mangerton_pkg::*;
(
  input  logic                   write_clock,
  input  logic                   write_enable,
  input  logic [DESKEW_ADDR-1:0] write_address,
  input  logic [63:0]            write_data,

  input  logic                   read_clock,
  input  logic                   read_enable,
  input  logic [DESKEW_ADDR-1:0] read_address,
  output logic [63:0]            read_data
);

  localparam int BANK_BIT = DESKEW_ADDR - 1;

  logic [63:0] bank_data [2];
  logic        read_bank;

  // ---------------------------------------------------------------------------
  // Two banks, selected by the top address bit
  // ---------------------------------------------------------------------------

  regfile_128x64 u_bank0 (
    .write_clock   (write_clock),
    .write_enable  (write_enable && !write_address[BANK_BIT]),
    .write_address (write_address[BANK_BIT-1:0]),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (read_enable && !read_address[BANK_BIT]),
    .read_address  (read_address[BANK_BIT-1:0]),
    .read_data     (bank_data[0])
  );

  regfile_128x64 u_bank1 (
    .write_clock   (write_clock),
    .write_enable  (write_enable && write_address[BANK_BIT]),
    .write_address (write_address[BANK_BIT-1:0]),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (read_enable && read_address[BANK_BIT]),
    .read_address  (read_address[BANK_BIT-1:0]),
    .read_data     (bank_data[1])
  );

  // ---------------------------------------------------------------------------
  // Read data select, held with the macro outputs between reads
  // ---------------------------------------------------------------------------

  always_ff @(posedge read_clock) begin
    if (read_enable) begin
      read_bank <= read_address[BANK_BIT];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
