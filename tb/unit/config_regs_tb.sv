// -----------------------------------------------------------------------------
// config_regs_tb.sv
// Unit testbench for registers, counters and collisions
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module config_regs_tb;
  import mangerton_pkg::*;

  localparam int REPORT_LIMIT = 30;

  // Addresses
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CONTROL       = 16'h0004;
  localparam logic [15:0] BUNDLE_STATUS = 16'h0008;
  localparam logic [15:0] DESKEW_FLAGS  = 16'h000C;

  localparam logic [15:0] LINK_STATUS             = 16'h00;
  localparam logic [15:0] THRESHOLD_CORRECTED     = 16'h04;
  localparam logic [15:0] THRESHOLD_UNCORRECTABLE = 16'h08;
  localparam logic [15:0] WINDOW_COUNTS           = 16'h0C;
  localparam logic [15:0] CORRECTED_TOTAL         = 16'h10;
  localparam logic [15:0] UNCORRECTABLE_TOTAL     = 16'h14;
  localparam logic [15:0] CODEWORD_TOTAL          = 16'h18;
  localparam logic [15:0] DESKEW_EVENTS           = 16'h1C;

  localparam logic [1:0] READ  = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;

  function automatic logic [15:0] link_register(input int link, input logic [15:0] offset);
    return 16'h0100 + 16'(32 * link) + offset;
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %0t ps: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic reset = 1'b1;

  always #500 clk = ~clk;

  logic [63:0]                       cfg_req_data = '0;
  logic                              cfg_req_valid = 1'b0;
  logic                              cfg_req_ready;
  logic [63:0]                       cfg_rsp_data;
  logic                              cfg_rsp_valid;
  logic                              cfg_rsp_ready = 1'b0;

  logic [LINKS-1:0]                  codeword_done = '0;
  logic [LINKS-1:0][2:0]             codeword_corrected = '0;
  logic [LINKS-1:0]                  codeword_uncorrectable = '0;
  logic [LINKS-1:0]                  lock = 4'b0111;
  logic                              link_in_reset = 1'b0;
  logic [LINKS-1:0]                  participating = 4'b0101;
  logic [LINKS-1:0]                  eligible = 4'b0111;
  logic [LINKS-1:0]                  mismatch = 4'b0010;
  logic [LINKS-1:0][SYMBOL_BITS-1:0] lane_symbol = {10'h3, 10'h2, 10'h3F1, 10'h0};
  logic [LINKS-1:0]                  late_event = '0;
  logic [LINKS-1:0]                  overflow_event = '0;
  logic [LINKS-1:0]                  left_event = '0;

  logic [LINKS-1:0]                  mask_force_next;
  logic [LINKS-1:0]                  lane_enable;
  logic [3:0]                        window_exponent;
  logic [LINKS-1:0][15:0]            threshold_corrected;
  logic [LINKS-1:0][15:0]            threshold_uncorrectable;
  logic [LINKS-1:0]                  clear_corrected;
  logic [LINKS-1:0]                  clear_uncorrectable;
  logic [LINKS-1:0]                  clear_codewords;
  logic [LINKS-1:0][15:0]            window_corrected;
  logic [LINKS-1:0][15:0]            window_uncorrectable;
  logic [LINKS-1:0][31:0]            corrected_total;
  logic [LINKS-1:0][31:0]            uncorrectable_total;
  logic [LINKS-1:0][31:0]            codeword_total;
  logic [LINKS-1:0]                  health_masked;
  logic [LINKS-1:0]                  link_mask;

  config_regs u_config (
    .clk                     (clk),
    .reset                   (reset),
    .cfg_req_data            (cfg_req_data),
    .cfg_req_valid           (cfg_req_valid),
    .cfg_req_ready           (cfg_req_ready),
    .cfg_rsp_data            (cfg_rsp_data),
    .cfg_rsp_valid           (cfg_rsp_valid),
    .cfg_rsp_ready           (cfg_rsp_ready),
    .mask_force_next         (mask_force_next),
    .lane_enable             (lane_enable),
    .window_exponent         (window_exponent),
    .threshold_corrected     (threshold_corrected),
    .threshold_uncorrectable (threshold_uncorrectable),
    .clear_corrected         (clear_corrected),
    .clear_uncorrectable     (clear_uncorrectable),
    .clear_codewords         (clear_codewords),
    .participating           (participating),
    .eligible                (eligible),
    .link_mask               (link_mask),
    .lock                    (lock),
    .link_in_reset           (link_in_reset),
    .mismatch                (mismatch),
    .health_masked           (health_masked),
    .lane_symbol             (lane_symbol),
    .window_corrected        (window_corrected),
    .window_uncorrectable    (window_uncorrectable),
    .corrected_total         (corrected_total),
    .uncorrectable_total     (uncorrectable_total),
    .codeword_total          (codeword_total),
    .late_event              (late_event),
    .overflow_event          (overflow_event),
    .left_event              (left_event)
  );

  link_health u_health (
    .clk                     (clk),
    .reset                   (reset),
    .codeword_done           (codeword_done),
    .codeword_corrected      (codeword_corrected),
    .codeword_uncorrectable  (codeword_uncorrectable),
    .lock                    (lock),
    .link_in_reset           (link_in_reset),
    .window_exponent         (window_exponent),
    .threshold_corrected     (threshold_corrected),
    .threshold_uncorrectable (threshold_uncorrectable),
    .mask_force_next         (mask_force_next),
    .clear_corrected         (clear_corrected),
    .clear_uncorrectable     (clear_uncorrectable),
    .clear_codewords         (clear_codewords),
    .window_corrected        (window_corrected),
    .window_uncorrectable    (window_uncorrectable),
    .corrected_total         (corrected_total),
    .uncorrectable_total     (uncorrectable_total),
    .codeword_total          (codeword_total),
    .health_masked           (health_masked),
    .link_mask               (link_mask)
  );

  // ---------------------------------------------------------------------------
  // Events planned around a request
  // ---------------------------------------------------------------------------

  // Index 0 is driven two cycles before the execute cycle, 1 one cycle before
  // and 2 in it. A codeword driven at index 1 is counted in the execute cycle,
  // and one at index 0 ends its window there, because the health unit
  // registers each event once before counting it and judges a window one cycle
  // after its last codeword.
  typedef struct {
    logic [LINKS-1:0]      done;
    logic [LINKS-1:0][2:0] corrected;
    logic [LINKS-1:0]      uncorrectable;
    logic [LINKS-1:0]      late;
    logic [LINKS-1:0]      overflow;
    logic [LINKS-1:0]      left;
  } plan_t;

  plan_t plan [3];

  task automatic clear_plan();
    for (int i = 0; i < 3; i++) begin
      plan[i] = '{default: '0};
    end
  endtask

  task automatic drive_plan(input int index);
    codeword_done          = plan[index].done;
    codeword_corrected     = plan[index].corrected;
    codeword_uncorrectable = plan[index].uncorrectable;
    late_event             = plan[index].late;
    overflow_event         = plan[index].overflow;
    left_event             = plan[index].left;
  endtask

  task automatic drive_quiet();
    codeword_done          = '0;
    codeword_corrected     = '0;
    codeword_uncorrectable = '0;
    late_event             = '0;
    overflow_event         = '0;
    left_event             = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  logic [7:0] tag = 8'h40;
  int         requests = 0;
  int         response_wait = 0;
  logic [LINKS-1:0] mask_after_execute;

  // Stimulus changes on falling edges, the design samples on rising edges
  task automatic transact(input logic [1:0] opcode, input logic [15:0] address, input logic [31:0] data,
                          output logic [1:0] status, output logic [31:0] value);
    logic [63:0] response;
    tag = tag + 8'd1;
    requests++;
    @(negedge clk);
    while (!cfg_req_ready) begin
      @(negedge clk);
    end
    drive_plan(0);
    @(negedge clk);
    if (!cfg_req_ready) begin
      fail("ready fell while idle");
    end
    cfg_req_valid = 1'b1;
    cfg_req_data  = {opcode, 6'b101101, tag, address, data};
    drive_plan(1);
    @(negedge clk);
    cfg_req_valid = 1'b0;
    cfg_req_data  = {$urandom, $urandom};
    drive_plan(2);
    if (cfg_req_ready || cfg_rsp_valid) begin
      fail("ready or response valid in the execute cycle");
    end
    @(negedge clk);
    drive_quiet();
    clear_plan();
    mask_after_execute = link_mask;
    if (!cfg_rsp_valid) begin
      fail("no response in the cycle after execution");
    end
    response = cfg_rsp_data;
    for (int i = 0; i < response_wait; i++) begin
      @(negedge clk);
      if (!cfg_rsp_valid || cfg_rsp_data != response || cfg_req_ready) begin
        fail("response not held while the receiver waits");
      end
    end
    cfg_rsp_ready = 1'b1;
    @(negedge clk);
    cfg_rsp_ready = 1'b0;
    if (cfg_rsp_valid) begin
      fail("response still valid after it was taken");
    end
    if (response[61:56] != '0 || response[55:48] != tag || response[47:32] != address) begin
      fail($sformatf("response %h does not carry tag %h and address %h", response, tag, address));
    end
    status = response[63:62];
    value  = response[31:0];
    if ((status != 2'd0 || opcode != READ) && value != '0) begin
      fail($sformatf("response to %h carries data %h without a read", address, value));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [1:0]  status;
    logic [31:0] value;
    transact(READ, address, $urandom, status, value);
    if (status != 2'd0 || value != expected) begin
      fail($sformatf("read %h: status %0d value %h, expected %h", address, status, value, expected));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0]  status;
    logic [31:0] value;
    transact(WRITE, address, data, status, value);
    if (status != expected) begin
      fail($sformatf("write %h: status %0d, expected %0d", address, status, expected));
    end
  endtask

  task automatic expect_status(input logic [1:0] opcode, input logic [15:0] address, input logic [1:0] expected);
    logic [1:0]  status;
    logic [31:0] value;
    transact(opcode, address, $urandom, status, value);
    if (status != expected) begin
      fail($sformatf("opcode %0d at %h: status %0d, expected %0d", opcode, address, status, expected));
    end
  endtask

  // One codeword of a link, outside any request
  task automatic codeword(input int link, input int corrected, input logic uncorrectable);
    @(negedge clk);
    codeword_done[link]          = 1'b1;
    codeword_corrected[link]     = 3'(corrected);
    codeword_uncorrectable[link] = uncorrectable;
    @(negedge clk);
    drive_quiet();
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_mask(input string name, input logic [LINKS-1:0] expected);
    if (link_mask !== expected) begin
      fail($sformatf("%s: link_mask %b, expected %b", name, link_mask, expected));
    end
  endtask

  // Totals and window sums preset inside the health unit between clock
  // edges, so that the next events reach the top of each range
  task automatic preset_totals(input int link, input logic [31:0] corrected, input logic [31:0] uncorrectable,
                               input logic [31:0] codewords);
    @(negedge clk);
    case (link)
      0:       u_health.gen_link[0].total = {codewords, uncorrectable, corrected};
      1:       u_health.gen_link[1].total = {codewords, uncorrectable, corrected};
      2:       u_health.gen_link[2].total = {codewords, uncorrectable, corrected};
      default: u_health.gen_link[3].total = {codewords, uncorrectable, corrected};
    endcase
  endtask

  task automatic preset_window_sums(input logic [15:0] corrected, input logic [15:0] uncorrectable);
    @(negedge clk);
    u_health.gen_link[2].corrected_sum     = corrected;
    u_health.gen_link[2].uncorrectable_sum = uncorrectable;
  endtask

  task automatic expect_totals(input int link, input string name, input logic [31:0] corrected,
                               input logic [31:0] uncorrectable, input logic [31:0] codewords);
    logic [1:0]  status;
    logic [31:0] value;
    transact(READ, link_register(link, CORRECTED_TOTAL), 32'h0, status, value);
    if (value !== corrected) begin
      fail($sformatf("link %0d %s: CORRECTED_TOTAL %h, expected %h", link, name, value, corrected));
    end
    transact(READ, link_register(link, UNCORRECTABLE_TOTAL), 32'h0, status, value);
    if (value !== uncorrectable) begin
      fail($sformatf("link %0d %s: UNCORRECTABLE_TOTAL %h, expected %h", link, name, value, uncorrectable));
    end
    transact(READ, link_register(link, CODEWORD_TOTAL), 32'h0, status, value);
    if (value !== codewords) begin
      fail($sformatf("link %0d %s: CODEWORD_TOTAL %h, expected %h", link, name, value, codewords));
    end
  endtask

  task automatic total_saturation(input int link);
    // Carries into the upper half, short of the top
    preset_totals(link, 32'h0000_FFFA, 32'h0000_FFFF, 32'h0000_FFFF);
    codeword(link, 7, 1'b1);
    expect_totals(link, "carry into bit 16", 32'h0001_0001, 32'h0001_0000, 32'h0001_0000);
    preset_totals(link, 32'h007F_FFFC, 32'h007F_FFFF, 32'h007F_FFFF);
    codeword(link, 5, 1'b1);
    expect_totals(link, "carry into bit 23", 32'h0080_0001, 32'h0080_0000, 32'h0080_0000);
    preset_totals(link, 32'hFFFE_FFFC, 32'hFFFE_FFFF, 32'hFFFE_FFFF);
    codeword(link, 7, 1'b1);
    expect_totals(link, "carry into the top half", 32'hFFFF_0003, 32'hFFFF_0000, 32'hFFFF_0000);

    // Exactly at the top, then past it
    preset_totals(link, 32'hFFFF_FFF8, 32'hFFFF_FFFE, 32'hFFFF_FFFE);
    codeword(link, 7, 1'b1);
    expect_totals(link, "at the top", 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    codeword(link, 7, 1'b1);
    expect_totals(link, "saturated", 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    preset_totals(link, 32'hFFFF_FFFA, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    codeword(link, 7, 1'b0);
    codeword(link, 1, 1'b1);
    expect_totals(link, "past the top", 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);

    // Any write clears a saturated total, and one in the cycle of an
    // increment leaves the increment alone
    expect_write(link_register(link, CORRECTED_TOTAL), 32'hFFFF_FFFF, 2'd0);
    expect_write(link_register(link, UNCORRECTABLE_TOTAL), 32'h0, 2'd0);
    plan[1].done[link]      = 1'b1;
    plan[1].corrected[link] = 3'd3;
    expect_write(link_register(link, CODEWORD_TOTAL), 32'h0, 2'd0);
    expect_totals(link, "cleared from the top", 32'd3, 32'd0, 32'd1);
    preset_totals(link, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    plan[1].done[link]          = 1'b1;
    plan[1].corrected[link]     = 3'd6;
    plan[1].uncorrectable[link] = 1'b1;
    expect_write(link_register(link, CORRECTED_TOTAL), 32'h0, 2'd0);
    expect_totals(link, "cleared at the top with an increment", 32'd6, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
  endtask

  task automatic restart_design();
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  logic [1:0]  status;
  logic [31:0] value;

  initial begin
    clear_plan();
    drive_quiet();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // -------------------------------------------------------------------------
    // Reset values
    // -------------------------------------------------------------------------

    expect_read(ID, 32'h4D46_4543);
    expect_read(CONTROL, 32'h0000_0AF0);
    expect_read(BUNDLE_STATUS, 32'h0000_0875);
    expect_read(DESKEW_FLAGS, 32'h0);
    expect_read(link_register(0, LINK_STATUS), 32'h0000_0011);
    expect_read(link_register(1, LINK_STATUS), 32'h03F1_0005);
    expect_read(link_register(2, LINK_STATUS), 32'h0002_0011);
    expect_read(link_register(3, LINK_STATUS), 32'h0003_0000);
    for (int k = 0; k < LINKS; k++) begin
      expect_read(link_register(k, THRESHOLD_CORRECTED), 32'h0000_FFFF);
      expect_read(link_register(k, THRESHOLD_UNCORRECTABLE), 32'h0000_FFFF);
      expect_read(link_register(k, WINDOW_COUNTS), 32'h0);
      expect_read(link_register(k, CORRECTED_TOTAL), 32'h0);
      expect_read(link_register(k, UNCORRECTABLE_TOTAL), 32'h0);
      expect_read(link_register(k, CODEWORD_TOTAL), 32'h0);
      expect_read(link_register(k, DESKEW_EVENTS), 32'h0);
    end
    expect_mask("reset values", 4'b1000);

    // -------------------------------------------------------------------------
    // Address and opcode errors
    // -------------------------------------------------------------------------

    expect_status(READ, 16'h0002, 2'd1);
    expect_status(READ, 16'h0010, 2'd1);
    expect_status(READ, 16'h0080, 2'd1);
    expect_status(READ, 16'h00FC, 2'd1);
    expect_status(READ, 16'h0180, 2'd1);
    expect_status(READ, 16'h0101, 2'd1);
    expect_status(READ, 16'h1100, 2'd1);
    expect_status(READ, 16'h8004, 2'd1);
    expect_write(ID, 32'h0, 2'd1);
    expect_write(BUNDLE_STATUS, 32'hFFFF_FFFF, 2'd1);
    expect_write(link_register(2, LINK_STATUS), 32'hFFFF_FFFF, 2'd1);
    expect_write(link_register(2, WINDOW_COUNTS), 32'hFFFF_FFFF, 2'd1);
    expect_write(16'h0006, 32'h0, 2'd1);
    expect_status(2'd2, ID, 2'd2);
    expect_status(2'd3, CONTROL, 2'd2);
    expect_status(2'd2, 16'h0003, 2'd2);
    expect_read(ID, 32'h4D46_4543);
    expect_read(CONTROL, 32'h0000_0AF0);

    // -------------------------------------------------------------------------
    // Read and write registers
    // -------------------------------------------------------------------------

    expect_write(CONTROL, 32'hFFFF_F3A5, 2'd0);
    expect_read(CONTROL, 32'h0000_03A5);
    if (lane_enable != 4'hA || window_exponent != 4'd3) begin
      fail($sformatf("CONTROL drives lane_enable %h, window %0d", lane_enable, window_exponent));
    end
    expect_mask("mask_force", 4'b1101);
    expect_write(CONTROL, 32'h0000_0FF0, 2'd0);
    if (window_exponent != 4'd12) begin
      fail($sformatf("window 15 acts as %0d", window_exponent));
    end
    expect_read(CONTROL, 32'h0000_0FF0);
    expect_write(link_register(2, THRESHOLD_CORRECTED), 32'hDEAD_1234, 2'd0);
    expect_read(link_register(2, THRESHOLD_CORRECTED), 32'h0000_1234);
    expect_read(link_register(1, THRESHOLD_CORRECTED), 32'h0000_FFFF);
    expect_write(link_register(3, THRESHOLD_UNCORRECTABLE), 32'h0000_0007, 2'd0);
    expect_read(link_register(3, THRESHOLD_UNCORRECTABLE), 32'h0000_0007);

    // -------------------------------------------------------------------------
    // Health windows and totals
    // -------------------------------------------------------------------------

    // One codeword a window on link 2, at most 2 corrected and no
    // uncorrectable codeword
    expect_write(CONTROL, 32'h0000_00F0, 2'd0);
    expect_write(link_register(2, THRESHOLD_CORRECTED), 32'd2, 2'd0);
    expect_write(link_register(2, THRESHOLD_UNCORRECTABLE), 32'd0, 2'd0);
    codeword(2, 2, 1'b0);
    expect_read(link_register(2, WINDOW_COUNTS), 32'h0000_0002);
    expect_mask("two corrected", 4'b1000);
    codeword(2, 3, 1'b0);
    expect_mask("three corrected", 4'b1100);
    expect_read(link_register(2, LINK_STATUS), 32'h0002_0019);
    codeword(2, 0, 1'b0);
    expect_mask("clean window", 4'b1000);
    codeword(2, 0, 1'b1);
    expect_mask("uncorrectable", 4'b1100);
    expect_read(link_register(2, WINDOW_COUNTS), 32'h0001_0000);
    codeword(2, 0, 1'b0);
    expect_read(link_register(2, CORRECTED_TOTAL), 32'd5);
    expect_read(link_register(2, UNCORRECTABLE_TOTAL), 32'd1);
    expect_read(link_register(2, CODEWORD_TOTAL), 32'd5);
    expect_write(link_register(2, CORRECTED_TOTAL), 32'h0, 2'd0);
    expect_read(link_register(2, CORRECTED_TOTAL), 32'd0);
    expect_read(link_register(2, CODEWORD_TOTAL), 32'd5);
    expect_read(link_register(0, CODEWORD_TOTAL), 32'd0);

    // -------------------------------------------------------------------------
    // Collisions of counters
    // -------------------------------------------------------------------------

    // A read returns the value before the increment
    plan[1].done[2] = 1'b1;
    expect_read(link_register(2, CODEWORD_TOTAL), 32'd5);
    expect_read(link_register(2, CODEWORD_TOTAL), 32'd6);

    // A clear leaves the increment alone
    plan[1].done[2] = 1'b1;
    expect_write(link_register(2, CODEWORD_TOTAL), 32'h1234_5678, 2'd0);
    expect_read(link_register(2, CODEWORD_TOTAL), 32'd1);
    plan[1].done[2]      = 1'b1;
    plan[1].corrected[2] = 3'd6;
    expect_write(link_register(2, CORRECTED_TOTAL), 32'h0, 2'd0);
    expect_read(link_register(2, CORRECTED_TOTAL), 32'd6);
    plan[1].done[2]          = 1'b1;
    plan[1].uncorrectable[2] = 1'b1;
    expect_write(link_register(2, UNCORRECTABLE_TOTAL), 32'h0, 2'd0);
    expect_read(link_register(2, UNCORRECTABLE_TOTAL), 32'd1);
    codeword(2, 0, 1'b0);
    expect_mask("link 2 released", 4'b1000);

    // Deskew event counters and flags
    for (int i = 0; i < 3; i++) begin
      plan[2].late[1] = 1'b1;
      expect_read(link_register(1, DESKEW_EVENTS), 32'(i));
    end
    plan[2].overflow[1] = 1'b1;
    plan[2].left[1]     = 1'b1;
    expect_read(link_register(1, DESKEW_EVENTS), 32'h0000_0003);
    plan[2].overflow[1] = 1'b1;
    expect_read(link_register(1, DESKEW_EVENTS), 32'h0001_0103);
    expect_read(link_register(1, DESKEW_EVENTS), 32'h0001_0203);
    expect_read(DESKEW_FLAGS, 32'h0000_0222);
    plan[2].left[1] = 1'b1;
    expect_write(link_register(1, DESKEW_EVENTS), 32'h0, 2'd0);
    expect_read(link_register(1, DESKEW_EVENTS), 32'h0001_0000);

    // Write one to clear, with a new event on one flag
    plan[2].late[3] = 1'b1;
    plan[2].left[1] = 1'b1;
    expect_write(DESKEW_FLAGS, 32'hFFFF_F2F2, 2'd0);
    expect_read(DESKEW_FLAGS, 32'h0000_0208);
    expect_write(DESKEW_FLAGS, 32'h0000_0000, 2'd0);
    expect_read(DESKEW_FLAGS, 32'h0000_0208);
    expect_write(DESKEW_FLAGS, 32'h0000_0008, 2'd0);
    expect_read(DESKEW_FLAGS, 32'h0000_0200);

    // Two links in one cycle
    plan[1].done    = 4'b1111;
    plan[2].late    = 4'b0101;
    expect_read(link_register(0, CODEWORD_TOTAL), 32'd0);
    expect_read(link_register(0, CODEWORD_TOTAL), 32'd1);
    expect_read(link_register(3, CODEWORD_TOTAL), 32'd1);
    expect_read(link_register(1, CODEWORD_TOTAL), 32'd1);
    expect_read(link_register(0, DESKEW_EVENTS), 32'd1);
    expect_read(link_register(2, DESKEW_EVENTS), 32'd1);

    // Event counters saturate at 255
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      overflow_event[0] = 1'b1;
      @(negedge clk);
      overflow_event[0] = 1'b0;
    end
    expect_read(link_register(0, DESKEW_EVENTS), 32'h0000_FF01);

    // -------------------------------------------------------------------------
    // Collisions with a window end
    // -------------------------------------------------------------------------

    // Threshold written as the window ends: the old one judges it
    expect_write(link_register(0, THRESHOLD_CORRECTED), 32'h0000_FFFF, 2'd0);
    plan[0].done[0]      = 1'b1;
    plan[0].corrected[0] = 3'd4;
    expect_write(link_register(0, THRESHOLD_CORRECTED), 32'd0, 2'd0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0004);
    expect_mask("threshold written at the window end", 4'b1000);
    codeword(0, 4, 1'b0);
    expect_mask("next window", 4'b1001);
    codeword(0, 0, 1'b0);
    expect_mask("clean window", 4'b1000);

    // mask_force written as another link's window ends: both apply at once
    expect_write(link_register(1, THRESHOLD_UNCORRECTABLE), 32'd0, 2'd0);
    plan[0].done[1]          = 1'b1;
    plan[0].uncorrectable[1] = 1'b1;
    expect_write(CONTROL, 32'h0000_00F4, 2'd0);
    if (mask_after_execute !== 4'b1110) begin
      fail($sformatf("mask_force and window end: link_mask %b after execution, expected 1110", mask_after_execute));
    end
    expect_write(CONTROL, 32'h0000_00F0, 2'd0);
    codeword(1, 0, 1'b0);
    expect_mask("released", 4'b1000);

    // A shorter window written late ends the window at the next codeword
    expect_write(link_register(0, THRESHOLD_CORRECTED), 32'hFFFF, 2'd0);
    expect_write(CONTROL, 32'h0000_03F0, 2'd0);
    for (int i = 0; i < 5; i++) begin
      codeword(0, 1, 1'b0);
    end
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0000);
    expect_write(CONTROL, 32'h0000_02F0, 2'd0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0000);
    codeword(0, 1, 1'b0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0006);
    for (int i = 0; i < 3; i++) begin
      codeword(0, 2, 1'b0);
    end
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0006);
    codeword(0, 2, 1'b0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0008);

    // A shorter window not yet reached ends at its new length
    expect_write(CONTROL, 32'h0000_03F0, 2'd0);
    codeword(0, 1, 1'b0);
    codeword(0, 1, 1'b0);
    expect_write(CONTROL, 32'h0000_02F0, 2'd0);
    codeword(0, 1, 1'b0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0008);
    codeword(0, 1, 1'b0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0004);

    // The window restarts when its link locks
    codeword(0, 1, 1'b0);
    codeword(0, 1, 1'b0);
    @(negedge clk);
    lock[0] = 1'b0;
    repeat (3) @(negedge clk);
    lock[0] = 1'b1;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 3; i++) begin
      codeword(0, 3, 1'b0);
    end
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0004);
    codeword(0, 3, 1'b0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_000C);

    // Codewords in consecutive cycles: one that arrives while the last window
    // is judged opens the next window
    expect_write(CONTROL, 32'h0000_00F0, 2'd0);
    @(negedge clk);
    codeword_done[0]      = 1'b1;
    codeword_corrected[0] = 3'd3;
    @(negedge clk);
    codeword_corrected[0] = 3'd5;
    @(negedge clk);
    drive_quiet();
    repeat (4) @(negedge clk);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0005);
    expect_write(CONTROL, 32'h0000_01F0, 2'd0);
    codeword(0, 0, 1'b0);
    codeword(0, 0, 1'b0);
    @(negedge clk);
    codeword_done[0]      = 1'b1;
    codeword_corrected[0] = 3'd1;
    @(negedge clk);
    codeword_corrected[0] = 3'd2;
    @(negedge clk);
    codeword_corrected[0] = 3'd4;
    @(negedge clk);
    drive_quiet();
    repeat (4) @(negedge clk);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0003);
    codeword(0, 1, 1'b0);
    expect_read(link_register(0, WINDOW_COUNTS), 32'h0000_0005);
    expect_write(CONTROL, 32'h0000_02F0, 2'd0);

    // -------------------------------------------------------------------------
    // Link reset
    // -------------------------------------------------------------------------

    // Events are ignored while the flag is up and for two cycles after
    expect_write(link_register(3, CODEWORD_TOTAL), 32'h0, 2'd0);
    @(negedge clk);
    link_in_reset = 1'b1;
    @(negedge clk);
    expect_mask("link reset", 4'b1111);
    codeword(3, 0, 1'b0);
    @(negedge clk);
    link_in_reset = 1'b0;
    codeword_done[3] = 1'b1;
    repeat (2) @(negedge clk);
    codeword_done[3] = 1'b0;
    repeat (3) @(negedge clk);
    expect_read(link_register(3, CODEWORD_TOTAL), 32'd0);
    codeword(3, 0, 1'b0);
    expect_read(link_register(3, CODEWORD_TOTAL), 32'd1);
    expect_mask("after link reset", 4'b1000);

    // -------------------------------------------------------------------------
    // Response backpressure
    // -------------------------------------------------------------------------

    response_wait = 7;
    expect_read(ID, 32'h4D46_4543);
    expect_write(link_register(1, THRESHOLD_CORRECTED), 32'h55, 2'd0);
    response_wait = 0;
    expect_read(link_register(1, THRESHOLD_CORRECTED), 32'h55);

    // A request held while the response waits is taken only after it
    fork
      begin
        @(negedge clk);
        while (!cfg_req_ready) begin
          @(negedge clk);
        end
        cfg_req_valid = 1'b1;
        cfg_req_data  = {READ, 6'b0, 8'hC1, ID, 32'h0};
        @(negedge clk);
        cfg_req_valid = 1'b0;
        @(negedge clk);
        @(negedge clk);
        for (int i = 0; i < 5; i++) begin
          if (!cfg_rsp_valid || cfg_req_ready || cfg_rsp_data[55:48] != 8'hC1) begin
            fail("first response not held");
          end
          cfg_req_valid = 1'b1;
          cfg_req_data  = {READ, 6'b0, 8'hC2, CONTROL, 32'h0};
          @(negedge clk);
        end
        cfg_rsp_ready = 1'b1;
        @(negedge clk);
        if (cfg_rsp_valid) begin
          fail("response valid after it was taken");
        end
        while (!cfg_req_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        cfg_req_valid = 1'b0;
        while (!cfg_rsp_valid) begin
          @(negedge clk);
        end
        if (cfg_rsp_data[55:48] != 8'hC2 || cfg_rsp_data[31:0] != 32'h0000_02F0) begin
          fail($sformatf("second response %h", cfg_rsp_data));
        end
        @(negedge clk);
        cfg_rsp_ready = 1'b0;
      end
    join

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    // A request held while reset rises between edges is not taken at the
    // next edge
    @(negedge clk);
    while (!cfg_req_ready) begin
      @(negedge clk);
    end
    #200;
    cfg_req_valid = 1'b1;
    cfg_req_data  = {READ, 6'b0, 8'hCF, ID, 32'h0};
    reset         = 1'b1;
    #1;
    if (cfg_req_ready || link_mask != 4'b1111) begin
      fail("ready or link_mask not gated as reset rises");
    end
    @(negedge clk);
    cfg_req_valid = 1'b0;
    reset         = 1'b0;
    repeat (3) @(negedge clk);
    if (cfg_rsp_valid) begin
      fail("request taken on the edge that entered reset");
    end

    // A response waiting at reset is dropped, the gated outputs fall with the
    // reset flop, and a request in the first cycle after reset is served.
    @(negedge clk);
    while (!cfg_req_ready) begin
      @(negedge clk);
    end
    cfg_req_valid = 1'b1;
    cfg_req_data  = {READ, 6'b0, 8'hD0, ID, 32'h0};
    @(negedge clk);
    cfg_req_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (!cfg_rsp_valid) begin
      fail("response missing before reset");
    end
    reset = 1'b1;
    #1;
    if (cfg_rsp_valid || cfg_req_ready || link_mask != 4'b1111) begin
      fail("outputs not gated by the core reset");
    end
    repeat (3) @(negedge clk);
    reset         = 1'b0;
    cfg_req_valid = 1'b1;
    cfg_req_data  = {READ, 6'b0, 8'hD1, CONTROL, 32'h0};
    #1;
    if (!cfg_req_ready || cfg_rsp_valid) begin
      fail("ready low or response valid after reset");
    end
    @(negedge clk);
    cfg_req_valid = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (!cfg_rsp_valid || cfg_rsp_data != {2'd0, 6'b0, 8'hD1, CONTROL, 32'h0000_0AF0}) begin
      fail($sformatf("request in the first cycle after reset: response %h valid %b", cfg_rsp_data, cfg_rsp_valid));
    end
    cfg_rsp_ready = 1'b1;
    @(negedge clk);
    cfg_rsp_ready = 1'b0;
    expect_read(CONTROL, 32'h0000_0AF0);
    expect_read(link_register(2, CORRECTED_TOTAL), 32'd0);
    expect_read(link_register(1, THRESHOLD_CORRECTED), 32'h0000_FFFF);
    expect_read(DESKEW_FLAGS, 32'h0);

    // -------------------------------------------------------------------------
    // Saturation of the totals and window counts
    // -------------------------------------------------------------------------

    for (int k = 0; k < LINKS; k++) begin
      total_saturation(k);
    end

    // A two-codeword window whose sums are preset near the top after its
    // first codeword reads 0xFFFF in both fields
    expect_write(CONTROL, 32'h0000_01F0, 2'd0);
    codeword(2, 0, 1'b0);
    codeword(2, 0, 1'b0);
    preset_window_sums(16'hFFFC, 16'hFFFF);
    codeword(2, 7, 1'b1);
    expect_read(link_register(2, WINDOW_COUNTS), 32'hFFFF_FFFF);
    expect_mask("window counts at the top", 4'b1000);

    $display("%0d requests in %0t ps", requests, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "config_regs: %0d failures", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL");
    $fatal(1, "config_regs: timeout");
  end

endmodule
