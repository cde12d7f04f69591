// -----------------------------------------------------------------------------
// mangerton_fec.sv
// Four-link decoder and bundle deskew, top level
// -----------------------------------------------------------------------------

module mangerton_fec
  import mangerton_pkg::*;
(
  // West
  input  logic [LINKS*WORD_BITS-1:0] phy_rx_data,
  input  logic [LINKS-1:0]           phy_rx_valid,
  output logic                       phy_word_clk,
  input  logic                       rst_link_n,

  // South
  input  logic                       clk_fab_hi,
  input  logic                       clk_fab_lo,

  // East
  output logic [LINKS*64-1:0]        bundle_out_data,
  output logic [LINKS-1:0]           bundle_out_lanes,
  output logic                       bundle_out_marker,
  output logic                       bundle_out_valid,
  input  logic                       bundle_out_ready,
  input  logic [63:0]                cfg_req_data,
  input  logic                       cfg_req_valid,
  output logic                       cfg_req_ready,
  output logic [63:0]                cfg_rsp_data,
  output logic                       cfg_rsp_valid,
  input  logic                       cfg_rsp_ready,
  input  logic                       clk_core,
  input  logic                       rst_core_n,

  // North
  output logic [LINKS-1:0]           link_mask,
  input  logic                       rate_sel,
  input  logic                       scan_mode,
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic link_clk;
  logic core_clk;

  link_clock_mux u_link_clock (
    .clk_fab_hi (clk_fab_hi),
    .clk_fab_lo (clk_fab_lo),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .rate_sel   (rate_sel),
    .link_clk   (link_clk)
  );

  clock_mux u_core_clock (
    .clk_0   (clk_core),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  assign phy_word_clk = link_clk;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic link_reset;
  logic core_reset;
  logic link_in_reset;

  reset_sync u_link_reset (
    .clk       (link_clk),
    .reset_n   (rst_link_n),
    .scan_mode (scan_mode),
    .reset     (link_reset)
  );

  core_reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  // One flag serves every link, since all links share rst_link_n
  sync_cell u_link_reset_sync (
    .clk (core_clk),
    .d   (link_reset),
    .q   (link_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0]                  read_enable;
  logic [LINKS-1:0][DESKEW_ADDR-1:0] read_address;
  logic [LINKS-1:0][63:0]            read_data;

  logic [LINKS-1:0][9:0]             write_count;
  logic [LINKS-1:0]                  frame_start;
  logic [LINKS-1:0][9:0]             frame_start_count;
  logic [LINKS-1:0][SYMBOL_BITS-1:0] lane_symbol;
  logic [LINKS-1:0]                  codeword_done;
  logic [LINKS-1:0][2:0]             codeword_corrected;
  logic [LINKS-1:0]                  codeword_uncorrectable;
  logic [LINKS-1:0]                  lock;
  logic [LINKS-1:0]                  mismatch;

  for (genvar k = 0; k < LINKS; k++) begin : gen_link

    logic [9:0]             write_pointer_gray;
    logic [9:0]             frame_start_pointer;
    logic [SYMBOL_BITS-1:0] frame_start_lane;
    logic                   frame_start_toggle;
    logic                   event_toggle;
    logic [2:0]             event_corrected;
    logic                   event_uncorrectable;
    logic                   locked;
    logic                   lane_mismatch;

    fec_link #(
      .LANE (k)
    ) u_link (
      .link_clk            (link_clk),
      .link_reset          (link_reset),
      .phy_data            (phy_rx_data[WORD_BITS*k +: WORD_BITS]),
      .phy_valid           (phy_rx_valid[k]),
      .core_clk            (core_clk),
      .read_enable         (read_enable[k]),
      .read_address        (read_address[k]),
      .read_data           (read_data[k]),
      .write_pointer_gray  (write_pointer_gray),
      .frame_start_pointer (frame_start_pointer),
      .frame_start_lane    (frame_start_lane),
      .frame_start_toggle  (frame_start_toggle),
      .event_toggle        (event_toggle),
      .event_corrected     (event_corrected),
      .event_uncorrectable (event_uncorrectable),
      .locked              (locked),
      .lane_mismatch       (lane_mismatch),
      .lane_seen           ()
    );

    link_receiver u_receiver (
      .clk                    (core_clk),
      .reset                  (core_reset),
      .write_pointer_gray     (write_pointer_gray),
      .frame_start_pointer    (frame_start_pointer),
      .frame_start_toggle     (frame_start_toggle),
      .event_toggle           (event_toggle),
      .event_corrected        (event_corrected),
      .event_uncorrectable    (event_uncorrectable),
      .locked                 (locked),
      .lane_mismatch          (lane_mismatch),
      .lane_seen              (frame_start_lane),
      .write_count            (write_count[k]),
      .frame_start            (frame_start[k]),
      .frame_start_count      (frame_start_count[k]),
      .lane_symbol            (lane_symbol[k]),
      .codeword_done          (codeword_done[k]),
      .codeword_corrected     (codeword_corrected[k]),
      .codeword_uncorrectable (codeword_uncorrectable[k]),
      .lock                   (lock[k]),
      .mismatch               (mismatch[k])
    );

  end

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0]       lane_enable;
  logic [LINKS-1:0]       mask_force_next;
  logic [3:0]             window_exponent;
  logic [LINKS-1:0][15:0] threshold_corrected;
  logic [LINKS-1:0][15:0] threshold_uncorrectable;
  logic [LINKS-1:0]       clear_corrected;
  logic [LINKS-1:0]       clear_uncorrectable;
  logic [LINKS-1:0]       clear_codewords;

  logic [LINKS-1:0]       participating;
  logic [LINKS-1:0]       eligible;
  logic [LINKS-1:0]       late_event;
  logic [LINKS-1:0]       overflow_event;
  logic [LINKS-1:0]       left_event;

  logic [LINKS-1:0][15:0] window_corrected;
  logic [LINKS-1:0][15:0] window_uncorrectable;
  logic [LINKS-1:0][31:0] corrected_total;
  logic [LINKS-1:0][31:0] uncorrectable_total;
  logic [LINKS-1:0][31:0] codeword_total;
  logic [LINKS-1:0]       health_masked;

  deskew_reader u_reader (
    .clk               (core_clk),
    .reset             (core_reset),
    .write_count       (write_count),
    .frame_start       (frame_start),
    .frame_start_count (frame_start_count),
    .lock              (lock),
    .link_in_reset     (link_in_reset),
    .lane_enable       (lane_enable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .bundle_out_data   (bundle_out_data),
    .bundle_out_lanes  (bundle_out_lanes),
    .bundle_out_marker (bundle_out_marker),
    .bundle_out_valid  (bundle_out_valid),
    .bundle_out_ready  (bundle_out_ready),
    .participating     (participating),
    .eligible          (eligible),
    .late_event        (late_event),
    .overflow_event    (overflow_event),
    .left_event        (left_event)
  );

  link_health u_health (
    .clk                     (core_clk),
    .reset                   (core_reset),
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

  config_regs u_config (
    .clk                     (core_clk),
    .reset                   (core_reset),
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

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout flow, which drives scan_out then
  assign scan_out = '0;

endmodule
