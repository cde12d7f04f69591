// -----------------------------------------------------------------------------
// config_regs.sv
// Configuration request engine and register map
// -----------------------------------------------------------------------------

module config_regs
  import mangerton_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic [63:0]                   cfg_req_data,
  input  logic                          cfg_req_valid,
  output logic                          cfg_req_ready,
  output logic [63:0]                   cfg_rsp_data,
  output logic                          cfg_rsp_valid,
  input  logic                          cfg_rsp_ready,

  output logic [LINKS-1:0]              mask_force_next,
  output logic [LINKS-1:0]              lane_enable,
  output logic [3:0]                    window_exponent,
  output logic [LINKS-1:0][15:0]        threshold_corrected,
  output logic [LINKS-1:0][15:0]        threshold_uncorrectable,
  output logic [LINKS-1:0]              clear_corrected,
  output logic [LINKS-1:0]              clear_uncorrectable,
  output logic [LINKS-1:0]              clear_codewords,

  input  logic [LINKS-1:0]              participating,
  input  logic [LINKS-1:0]              eligible,
  input  logic [LINKS-1:0]              link_mask,
  input  logic [LINKS-1:0]              lock,
  input  logic                          link_in_reset,
  input  logic [LINKS-1:0]              mismatch,
  input  logic [LINKS-1:0]              health_masked,
  input  logic [LINKS-1:0][SYMBOL_BITS-1:0] lane_symbol,
  input  logic [LINKS-1:0][15:0]        window_corrected,
  input  logic [LINKS-1:0][15:0]        window_uncorrectable,
  input  logic [LINKS-1:0][31:0]        corrected_total,
  input  logic [LINKS-1:0][31:0]        uncorrectable_total,
  input  logic [LINKS-1:0][31:0]        codeword_total,
  input  logic [LINKS-1:0]              late_event,
  input  logic [LINKS-1:0]              overflow_event,
  input  logic [LINKS-1:0]              left_event
);

  localparam logic [31:0] IDENTITY = 32'h4D46_4543;

  // Opcodes and status
  localparam logic [1:0] OPCODE_READ   = 2'd0;
  localparam logic [1:0] OPCODE_WRITE  = 2'd1;
  localparam logic [1:0] STATUS_DONE   = 2'd0;
  localparam logic [1:0] STATUS_RANGE  = 2'd1;
  localparam logic [1:0] STATUS_OPCODE = 2'd2;

  // Global registers, by word
  localparam logic [1:0] REG_ID            = 2'd0;
  localparam logic [1:0] REG_CONTROL       = 2'd1;
  localparam logic [1:0] REG_BUNDLE_STATUS = 2'd2;
  localparam logic [1:0] REG_DESKEW_FLAGS  = 2'd3;

  // Link registers, by word within a link block
  localparam logic [2:0] REG_LINK_STATUS          = 3'd0;
  localparam logic [2:0] REG_THRESHOLD_CORRECTED  = 3'd1;
  localparam logic [2:0] REG_THRESHOLD_UNCORRECT  = 3'd2;
  localparam logic [2:0] REG_WINDOW_COUNTS        = 3'd3;
  localparam logic [2:0] REG_CORRECTED_TOTAL      = 3'd4;
  localparam logic [2:0] REG_UNCORRECTABLE_TOTAL  = 3'd5;
  localparam logic [2:0] REG_CODEWORD_TOTAL       = 3'd6;
  localparam logic [2:0] REG_DESKEW_EVENTS        = 3'd7;

  localparam logic [3:0] WINDOW_RESET = 4'd10;
  localparam logic [3:0] WINDOW_LIMIT = 4'd12;

  // ---------------------------------------------------------------------------
  // Request engine
  // ---------------------------------------------------------------------------

  // One request at a time: accept, execute in the next cycle, then hold the
  // response until it is taken.
  logic        idle;
  logic        executing;
  logic        responding;
  logic        accept;
  logic        respond;

  logic [1:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [15:0] write_data;

  assign cfg_req_ready = idle && !reset;
  assign cfg_rsp_valid = responding && !reset;
  assign accept        = cfg_req_valid && cfg_req_ready;
  assign respond       = cfg_rsp_valid && cfg_rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle       <= 1'b1;
      executing  <= 1'b0;
      responding <= 1'b0;
    end else begin
      if (accept) begin
        idle      <= 1'b0;
        executing <= 1'b1;
      end
      if (executing) begin
        executing  <= 1'b0;
        responding <= 1'b1;
      end
      if (respond) begin
        responding <= 1'b0;
        idle       <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      opcode     <= cfg_req_data[63:62];
      tag        <= cfg_req_data[55:48];
      address    <= cfg_req_data[47:32];
      write_data <= cfg_req_data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       aligned;
  logic       global_hit;
  logic       link_hit;
  logic [1:0] global_register;
  logic [1:0] link_index;
  logic [2:0] link_register;
  logic       mapped;
  logic       writable;
  logic       reading;
  logic       writing;
  logic [1:0] status;

  assign aligned         = address[1:0] == 2'b00;
  assign global_hit      = address[15:4] == 12'h000;
  assign link_hit        = address[15:7] == 9'h002;
  assign global_register = address[3:2];
  assign link_index      = address[6:5];
  assign link_register   = address[4:2];
  assign mapped          = aligned && (global_hit || link_hit);

  always_comb begin
    writable = 1'b0;
    if (global_hit) begin
      writable = global_register == REG_CONTROL || global_register == REG_DESKEW_FLAGS;
    end else if (link_hit) begin
      writable = link_register != REG_LINK_STATUS && link_register != REG_WINDOW_COUNTS;
    end
  end

  // An opcode error takes precedence over an address error
  always_comb begin
    if (opcode != OPCODE_READ && opcode != OPCODE_WRITE) begin
      status = STATUS_OPCODE;
    end else if (!mapped || (opcode == OPCODE_WRITE && !writable)) begin
      status = STATUS_RANGE;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign reading = executing && status == STATUS_DONE && opcode == OPCODE_READ;
  assign writing = executing && status == STATUS_DONE && opcode == OPCODE_WRITE;

  logic             write_control;
  logic             write_flags;
  logic [LINKS-1:0] write_link;

  assign write_control = writing && global_hit && global_register == REG_CONTROL;
  assign write_flags   = writing && global_hit && global_register == REG_DESKEW_FLAGS;

  for (genvar k = 0; k < LINKS; k++) begin : gen_write_link
    assign write_link[k] = writing && link_hit && link_index == 2'(k);
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0] mask_force;
  logic [3:0]       window;

  assign mask_force_next = write_control ? write_data[3:0] : mask_force;

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_force  <= '0;
      lane_enable <= '1;
      window      <= WINDOW_RESET;
    end else if (write_control) begin
      mask_force  <= write_data[3:0];
      lane_enable <= write_data[7:4];
      window      <= write_data[11:8];
    end
  end

  assign window_exponent = window > WINDOW_LIMIT ? WINDOW_LIMIT : window;

  // ---------------------------------------------------------------------------
  // Deskew flags
  // ---------------------------------------------------------------------------

  // A new event in the cycle of its clear leaves the flag set
  logic [LINKS-1:0] late_flags;
  logic [LINKS-1:0] overflow_flags;
  logic [LINKS-1:0] left_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_flags     <= '0;
      overflow_flags <= '0;
      left_flags     <= '0;
    end else if (write_flags) begin
      late_flags     <= (late_flags & ~write_data[3:0]) | late_event;
      overflow_flags <= (overflow_flags & ~write_data[7:4]) | overflow_event;
      left_flags     <= (left_flags & ~write_data[11:8]) | left_event;
    end else begin
      late_flags     <= late_flags | late_event;
      overflow_flags <= overflow_flags | overflow_event;
      left_flags     <= left_flags | left_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Per link
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0][31:0] link_value;

  for (genvar k = 0; k < LINKS; k++) begin : gen_link

    logic write_threshold_corrected;
    logic write_threshold_uncorrectable;
    logic write_events;

    assign write_threshold_corrected     = write_link[k] && link_register == REG_THRESHOLD_CORRECTED;
    assign write_threshold_uncorrectable = write_link[k] && link_register == REG_THRESHOLD_UNCORRECT;
    assign write_events                  = write_link[k] && link_register == REG_DESKEW_EVENTS;

    assign clear_corrected[k]     = write_link[k] && link_register == REG_CORRECTED_TOTAL;
    assign clear_uncorrectable[k] = write_link[k] && link_register == REG_UNCORRECTABLE_TOTAL;
    assign clear_codewords[k]     = write_link[k] && link_register == REG_CODEWORD_TOTAL;

    // -------------------------------------------------------------------------
    // Thresholds
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (reset) begin
        threshold_corrected[k] <= 16'hFFFF;
      end else if (write_threshold_corrected) begin
        threshold_corrected[k] <= write_data[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        threshold_uncorrectable[k] <= 16'hFFFF;
      end else if (write_threshold_uncorrectable) begin
        threshold_uncorrectable[k] <= write_data[15:0];
      end
    end

    // -------------------------------------------------------------------------
    // Deskew event counters
    // -------------------------------------------------------------------------

    logic [7:0] late_count;
    logic [7:0] overflow_count;
    logic [7:0] left_count;
    logic [7:0] late_base;
    logic [7:0] overflow_base;
    logic [7:0] left_base;

    // A clear in the cycle of an event leaves the event alone
    assign late_base     = write_events ? '0 : late_count;
    assign overflow_base = write_events ? '0 : overflow_count;
    assign left_base     = write_events ? '0 : left_count;

    always_ff @(posedge clk) begin
      if (reset) begin
        late_count     <= '0;
        overflow_count <= '0;
        left_count     <= '0;
      end else begin
        late_count     <= late_base + 8'(late_event[k] && late_base != 8'hFF);
        overflow_count <= overflow_base + 8'(overflow_event[k] && overflow_base != 8'hFF);
        left_count     <= left_base + 8'(left_event[k] && left_base != 8'hFF);
      end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    logic [31:0] status_word;

    assign status_word = {6'b0, lane_symbol[k], 11'b0, participating[k], health_masked[k], mismatch[k], link_in_reset, lock[k]};

    always_comb begin
      case (link_register)
        REG_LINK_STATUS:         link_value[k] = status_word;
        REG_THRESHOLD_CORRECTED: link_value[k] = {16'b0, threshold_corrected[k]};
        REG_THRESHOLD_UNCORRECT: link_value[k] = {16'b0, threshold_uncorrectable[k]};
        REG_WINDOW_COUNTS:       link_value[k] = {window_uncorrectable[k], window_corrected[k]};
        REG_CORRECTED_TOTAL:     link_value[k] = corrected_total[k];
        REG_UNCORRECTABLE_TOTAL: link_value[k] = uncorrectable_total[k];
        REG_CODEWORD_TOTAL:      link_value[k] = codeword_total[k];
        default:                 link_value[k] = {8'b0, left_count, overflow_count, late_count};
      endcase
    end

  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [31:0] global_value;
  logic [31:0] read_value;

  always_comb begin
    case (global_register)
      REG_ID:            global_value = IDENTITY;
      REG_CONTROL:       global_value = {20'b0, window, lane_enable, mask_force};
      REG_BUNDLE_STATUS: global_value = {20'b0, link_mask, eligible, participating};
      default:           global_value = {20'b0, left_flags, overflow_flags, late_flags};
    endcase
  end

  always_comb begin
    if (!reading) begin
      read_value = '0;
    end else if (global_hit) begin
      read_value = global_value;
    end else begin
      read_value = link_value[link_index];
    end
  end

  always_ff @(posedge clk) begin
    if (executing) begin
      cfg_rsp_data <= {status, 6'b0, tag, address, read_value};
    end
  end

endmodule
