# ------------------------------------------------------------------------------
# crossings.sdc
# Crossings from the link clock to the core clock
# ------------------------------------------------------------------------------
# Read in high_rate and low_rate. In scan_shift both trees carry scan_clk and
# these paths are timed as one clock. No signal crosses from the core to a
# link.

# ------------------------------------------------------------------------------
# Write pointers
# ------------------------------------------------------------------------------
# Gray write pointers. Successive values must not overlap at the reader, so the
# spread of the bits has to stay under one link period. The level's bound
# leaves room for the skew of both trees, which this bound ignores.
set gray_pointers [get_cells {gen_link[*].u_link.u_deskew_writer.write_pointer_gray[*]$*}]
set_max_delay $gray_bound -ignore_clock_latency -from $gray_pointers -to [get_clocks clk_core]
set_false_path -hold -from $gray_pointers -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Toggles and levels
# ------------------------------------------------------------------------------
# Frame start, health event, lock state, lane mismatch and the link reset flag,
# each into a synchronizer of its own. A single bit that is only sampled needs
# no more than one core period.
set link_flags [get_cells [list \
  {gen_link[*].u_link.u_deskew_writer.frame_start_toggle$*} \
  {gen_link[*].u_link.event_toggle$*} \
  {gen_link[*].u_link.u_marker_lock.locked$*} \
  {gen_link[*].u_link.u_marker_lock.lane_mismatch$*} \
  {u_link_reset.second_stage$*}]]
set_max_delay $flag_bound -ignore_clock_latency -from $link_flags -to [get_clocks clk_core]
set_false_path -hold -from $link_flags -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Held data
# ------------------------------------------------------------------------------
# Frame-start pointer, lane symbol and health event, held behind a toggle. The
# core loads them no earlier than two core edges after the toggle's first stage
# samples it, so one core period leaves a full cycle of margin.
set link_held [get_cells [list \
  {gen_link[*].u_link.u_deskew_writer.frame_start_pointer[*]$*} \
  {gen_link[*].u_link.u_deskew_writer.frame_start_lane[*]$*} \
  {gen_link[*].u_link.event_corrected[*]$*} \
  {gen_link[*].u_link.event_uncorrectable$*}]]
set_max_delay $held_bound -ignore_clock_latency -from $link_held -to [get_clocks clk_core]
set_false_path -hold -from $link_held -to [get_clocks clk_core]
