// -----------------------------------------------------------------------------
// deskew_reader.sv
// Frame-start grouping and lockstep bundle read
// -----------------------------------------------------------------------------

module deskew_reader
  import mangerton_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  input  logic [LINKS-1:0][9:0]              write_count,
  input  logic [LINKS-1:0]                   frame_start,
  input  logic [LINKS-1:0][9:0]              frame_start_count,
  input  logic [LINKS-1:0]                   lock,
  input  logic                               link_in_reset,
  input  logic [LINKS-1:0]                   lane_enable,

  output logic [LINKS-1:0]                   read_enable,
  output logic [LINKS-1:0][DESKEW_ADDR-1:0]  read_address,
  input  logic [LINKS-1:0][63:0]             read_data,

  output logic [LINKS*64-1:0]                bundle_out_data,
  output logic [LINKS-1:0]                   bundle_out_lanes,
  output logic                               bundle_out_marker,
  output logic                               bundle_out_valid,
  input  logic                               bundle_out_ready,

  output logic [LINKS-1:0]                   participating,
  output logic [LINKS-1:0]                   eligible,
  output logic [LINKS-1:0]                   late_event,
  output logic [LINKS-1:0]                   overflow_event,
  output logic [LINKS-1:0]                   left_event
);

  // A lane whose write count is more than this past its frame-start word has
  // written over LATE_WORDS words since that word
  localparam logic [8:0] JOIN_DISTANCE = 9'(LATE_WORDS + 1);

  // The synchronized write count trails the writer by up to six words, so a
  // lane leaves at this occupancy, before the writer can reach an unread word.
  localparam logic [8:0] OVERFLOW_WORDS = 9'(DESKEW_DEPTH - 12);

  localparam logic [10:0] LAST_INDEX = 11'(FRAME_WORDS - 1);

  // ---------------------------------------------------------------------------
  // Lane state
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0]      active;
  logic [LINKS-1:0]      member;
  logic [LINKS-1:0]      fresh;
  logic                  group_open;
  logic                  group_closed;
  logic [LINKS-1:0][9:0] read_pointer;
  logic [10:0]           word_index;
  logic                  frame_end;

  // ---------------------------------------------------------------------------
  // Distances on the write side
  // ---------------------------------------------------------------------------

  // A distance with bit 9 set is a count the synchronized pointer has not
  // reached yet, which happens when a frame start is seen a cycle early.
  logic [LINKS-1:0][9:0] frame_distance;
  logic [LINKS-1:0][9:0] read_distance;
  logic [LINKS-1:0][9:0] occupancy;
  logic [LINKS-1:0]      aged;
  logic [LINKS-1:0]      full;

  for (genvar k = 0; k < LINKS; k++) begin : gen_distance
    assign frame_distance[k] = write_count[k] - frame_start_count[k];
    assign read_distance[k]  = write_count[k] - read_pointer[k];
    assign occupancy[k]      = active[k] ? read_distance[k] : frame_distance[k];
    assign aged[k]           = !frame_distance[k][9] && frame_distance[k][8:0] > JOIN_DISTANCE;
    assign full[k]           = !occupancy[k][9] && occupancy[k][8:0] > OVERFLOW_WORDS;
  end

  // Two words ahead in one cycle leave at least one in the next, whether or
  // not a read was issued meanwhile, so the read decision needs no subtraction.
  logic [LINKS-1:0] available;
  logic             switching;

  always_ff @(posedge clk) begin
    if (reset) begin
      available <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++) begin
        available[k] <= !switching && !read_distance[k][9] && read_distance[k] > 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Eligibility and departures
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0] usable;
  logic [LINKS-1:0] needed;
  logic [LINKS-1:0] overflow;
  logic [LINKS-1:0] drop;
  logic [LINKS-1:0] voting;
  logic [LINKS-1:0] candidate;
  logic [LINKS-1:0] started;

  assign usable   = lock & ~{LINKS{link_in_reset}};
  assign eligible = usable & lane_enable;
  assign needed   = active | member;
  assign overflow = needed & full & usable;
  assign drop     = ~usable | overflow;

  // Lanes that open a group by their frame start. A lane whose enable was
  // cleared still votes until the next frame start, and then leaves.
  assign voting    = group_closed ? member : active;
  assign candidate = usable & (lane_enable | voting);
  assign started   = frame_start & candidate;

  // ---------------------------------------------------------------------------
  // Grouping
  // ---------------------------------------------------------------------------

  logic             group_idle;
  logic             opening;
  logic [LINKS-1:0] joined;
  logic [LINKS-1:0] grouped;
  logic             closing;
  logic             abandon;

  assign group_idle = !group_open && !group_closed;
  assign opening    = group_idle && ((|(started & voting)) || (!(|voting) && (|(started & eligible))));
  assign joined     = (member | started) & ~drop;
  assign grouped    = joined & lane_enable;
  assign closing    = group_open && ((|(member & aged)) || ((eligible & ~member) == '0));
  assign abandon    = group_open && !closing && joined == '0;
  assign switching  = group_closed && (frame_end || active == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= '0;
    end else begin
      fresh <= usable & (frame_start | (fresh & ~aged));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_open   <= 1'b0;
      group_closed <= 1'b0;
      member       <= '0;
    end else if (opening) begin
      group_open <= 1'b1;
      member     <= candidate & ((fresh & ~aged) | frame_start) & ~drop;
    end else if (closing) begin
      group_open   <= 1'b0;
      group_closed <= 1'b1;
      member       <= grouped;
    end else if (abandon) begin
      group_open <= 1'b0;
      member     <= '0;
    end else if (switching) begin
      group_closed <= 1'b0;
      member       <= '0;
    end else if (group_open) begin
      member <= joined;
    end else begin
      member <= member & ~drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Lockstep read
  // ---------------------------------------------------------------------------

  logic loaded_valid;
  logic skid_valid;
  logic reading;

  assign reading = active != '0 && !frame_end && ((available | ~active) == '1) && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= '0;
      word_index <= '0;
      frame_end  <= 1'b0;
    end else if (switching) begin
      active     <= member & ~drop;
      word_index <= '0;
      frame_end  <= 1'b0;
    end else begin
      active <= active & ~drop;
      if (reading) begin
        word_index <= word_index + 1'b1;
        frame_end  <= word_index == LAST_INDEX;
      end
    end
  end

  for (genvar k = 0; k < LINKS; k++) begin : gen_pointer
    always_ff @(posedge clk) begin
      if (switching) begin
        read_pointer[k] <= frame_start_count[k];
      end else if (reading) begin
        read_pointer[k] <= read_pointer[k] + 1'b1;
      end
    end

    assign read_enable[k]  = reading && active[k];
    assign read_address[k] = read_pointer[k][DESKEW_ADDR-1:0];
  end

  // ---------------------------------------------------------------------------
  // Output stage with skid
  // ---------------------------------------------------------------------------

  // The buffers hold their read data while no read is issued, so the word read
  // last waits there while the skid register is full. The buffers are never
  // read under bundle_out_ready, only under the registered skid state.
  logic [LINKS-1:0]       loaded_lanes;
  logic                   loaded_marker;
  logic [LINKS*64-1:0]    loaded_data;
  logic [LINKS*64-1:0]    skid_data;
  logic [LINKS-1:0]       skid_lanes;
  logic                   skid_marker;
  logic                   output_valid;
  logic                   output_free;
  logic                   moving;

  for (genvar k = 0; k < LINKS; k++) begin : gen_lane_data
    assign loaded_data[64*k +: 64] = read_data[k] & {64{loaded_lanes[k]}};
  end

  assign output_free = !output_valid || bundle_out_ready;
  assign moving      = loaded_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (reading) begin
      loaded_lanes  <= active;
      loaded_marker <= word_index == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= reading || (loaded_valid && skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid      <= 1'b0;
      skid_valid        <= 1'b0;
      bundle_out_lanes  <= '0;
      bundle_out_marker <= 1'b0;
    end else if (skid_valid) begin
      if (output_free) begin
        output_valid      <= 1'b1;
        skid_valid        <= 1'b0;
        bundle_out_lanes  <= skid_lanes;
        bundle_out_marker <= skid_marker;
      end
    end else if (moving) begin
      if (output_free) begin
        output_valid      <= 1'b1;
        bundle_out_lanes  <= loaded_lanes;
        bundle_out_marker <= loaded_marker;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (output_free) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (output_free) begin
        bundle_out_data <= skid_data;
      end
    end else if (moving) begin
      if (output_free) begin
        bundle_out_data <= loaded_data;
      end else begin
        skid_data   <= loaded_data;
        skid_lanes  <= loaded_lanes;
        skid_marker <= loaded_marker;
      end
    end
  end

  // Same flop as the reset of the logic behind the port
  assign bundle_out_valid = output_valid && !reset;

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------

  assign participating = active;

  logic [LINKS-1:0] late;
  logic [LINKS-1:0] left;

  assign late = closing ? active & eligible & ~joined : '0;
  assign left = (active | (member & {LINKS{group_closed}})) & ~usable;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_event     <= '0;
      overflow_event <= '0;
      left_event     <= '0;
    end else begin
      late_event     <= late;
      overflow_event <= overflow;
      left_event     <= left;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The state is arbitrary until the first reset, so checking starts there.
  // The flag drives nothing, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  output_held: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    bundle_out_valid && !bundle_out_ready |=> bundle_out_valid && $stable(bundle_out_data) && $stable(bundle_out_lanes));

  lanes_stay: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !switching |=> (active & ~$past(active)) == '0);

endmodule
