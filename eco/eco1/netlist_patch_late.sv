// -----------------------------------------------------------------------------
// netlist_patch_late.sv
// ECO 1 logic at the changed registers' D pins, with the health compare late
// -----------------------------------------------------------------------------

// The logic of netlist_patch.sv, cycle for cycle, restructured for a database
// where health_next (the old next state of a health flop, the late end of the
// window's threshold compare) leaves little time: it passes exactly one gate
// before each endpoint that it reaches. Those gates are kit cells, so that
// mapping cannot put more in the way; everything else is computed from early
// signals. The request decode, the release hold field and the read data are
// those of netlist_patch.sv.

// Inputs named *_n are flop outputs of the released netlist, whose scan flops
// have only an inverted output. The *_next inputs are the old next states at
// the changed registers' D pins, and the outputs drive those pins instead.
module netlist_patch (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  health_next,
  input  logic [3:0]  mask_next,
  input  logic [15:8] response_next,
  output logic [3:0]  health_next_eco,
  output logic [3:0]  mask_next_eco,
  output logic [15:8] response_next_eco,

  input  logic [3:0]  health_masked_n,
  input  logic [3:0]  judging_n,
  input  logic [3:0]  lock_n,
  input  logic        link_in_reset_n,

  input  logic        executing_n,
  input  logic [1:0]  opcode_n,
  input  logic [15:0] address_n,
  input  logic [15:12] write_data_n
);

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic        executing;
  logic [1:0]  opcode;
  logic [15:0] address;
  logic        control_hit;
  logic        status_hit;
  logic        write_control;
  logic        read_control;
  logic        read_status;

  assign executing = ~executing_n;
  assign opcode    = ~opcode_n;
  assign address   = ~address_n;

  assign control_hit   = address == 16'h0004;
  assign status_hit    = address[15:7] == 9'h002 && address[4:0] == 5'd0;
  assign write_control = executing && opcode == 2'd1 && control_hit;
  assign read_control  = executing && opcode == 2'd0 && control_hit;
  assign read_status   = executing && opcode == 2'd0 && status_hit;

  // ---------------------------------------------------------------------------
  // Release hold field
  // ---------------------------------------------------------------------------

  logic [3:0] release_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_hold <= '0;
    end else if (write_control) begin
      release_hold <= ~write_data_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Clean windows per link
  // ---------------------------------------------------------------------------

  // A judged window's old health next state is its over-threshold result.
  // netlist_patch.sv writes each count as
  //   reset || restart ? 0 : judging ? (held && !health_next ? count + 1 : 0) : count
  // which is (early & !health_next) | kept, with
  //   early = !(reset || restart) && judging && held && (count + 1)
  //   kept  = !(reset || restart) && !judging && count
  // and so one OAI21 per bit, ~((health_next | ~early) & ~kept).
  logic [15:0] clean_windows;
  logic [15:0] clean_next;
  logic [3:0]  held;

  for (genvar k = 0; k < 4; k++) begin : gen_link

    logic       judging;
    logic       masked;
    logic       restart;
    logic       clear;
    logic [3:0] count;
    logic [3:0] early_n;
    logic [3:0] kept_n;

    assign judging = ~judging_n[k];
    assign masked  = ~health_masked_n[k];
    assign restart = lock_n[k] || !link_in_reset_n;
    assign clear   = reset || restart;
    assign count   = clean_windows[4 * k +: 4];
    assign held[k] = judging && masked && count < release_hold;
    assign early_n = ~({4{!clear && held[k]}} & (count + 1'b1));
    assign kept_n  = ~({4{!clear && !judging}} & count);

    for (genvar b = 0; b < 4; b++) begin : gen_bit
      OAI21x1_ASAP7_75t_L u_next (
        .A1 (health_next[k]),
        .A2 (early_n[b]),
        .B  (kept_n[b]),
        .Y  (clean_next[4 * k + b])
      );
    end

    always_ff @(posedge clk) begin
      clean_windows[4 * k +: 4] <= clean_next[4 * k +: 4];
    end

  end

  // health_next passes one OR gate; the held term is early.
  logic [3:0] held_live;

  assign held_live = held & {4{!reset}};

  for (genvar k = 0; k < 4; k++) begin : gen_health
    OR2x2_ASAP7_75t_L u_next (
      .A (health_next[k]),
      .B (held_live[k]),
      .Y (health_next_eco[k])
    );
  end

  assign mask_next_eco = mask_next | held;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [3:0] status_count;

  assign status_count = clean_windows[4 * address[6:5] +: 4];

  assign response_next_eco[15:12] = response_next[15:12] | (release_hold & {4{read_control}});
  assign response_next_eco[11:8]  = response_next[11:8] | (status_count & {4{read_status}});

endmodule
