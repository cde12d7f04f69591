# ------------------------------------------------------------------------------
# timing.toml
# Crossings and inserted scan ports of every level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port budgets in scan shift
# ------------------------------------------------------------------------------
# Every port counts from the mean arrival of scan_clk. The PHY words keep 40%
# of the period, the core ports their own budgets, and the scan pins take the
# configuration ports' budget.

[[timing.port]]
name      = "phy_rx_*"
modes     = ["scan_shift"]
input_pct = [0, 40]

[[timing.port]]
name      = "bundle_out_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "cfg_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "link_mask*"
modes     = ["scan_shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "scan_en"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["scan_shift"]
output_ns = [0.0, 0.5]

# ------------------------------------------------------------------------------
# Link clock select
# ------------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["rate_sel"]
to       = ["u_link_clock.u_select_hi.first_stage", "u_link_clock.u_select_lo.first_stage"]
gated_by = ["u_link_clock.u_select_hi.second_stage", "u_link_clock.u_select_lo.second_stage"]
reason   = "rate select pin, static between switches, into both first stages beside the other side's enable"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_link_clock.u_select_lo.second_stage"]
to       = ["u_link_clock.u_select_hi.first_stage"]
gated_by = ["rate_sel"]
reason   = "low-rate gate enable, seen low before the high-rate gate opens"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_link_clock.u_select_hi.second_stage"]
to       = ["u_link_clock.u_select_lo.first_stage"]
gated_by = ["rate_sel"]
reason   = "high-rate gate enable, seen low before the low-rate gate opens"

# ------------------------------------------------------------------------------
# Link to core
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["gen_link[*].u_link.u_deskew_writer.write_pointer_gray"]
reason = "Gray write pointer of each deskew buffer, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from   = ["gen_link[*].u_link.u_deskew_writer.frame_start_toggle", "gen_link[*].u_link.event_toggle"]
reason = "frame-start and health-event toggles"

[[crossing]]
scheme = "qualified"
from   = ["gen_link[*].u_link.u_deskew_writer.frame_start_pointer", "gen_link[*].u_link.u_deskew_writer.frame_start_lane",
          "gen_link[*].u_link.event_corrected", "gen_link[*].u_link.event_uncorrectable"]
reason = "frame-start pointer, lane symbol and health event, held from before the toggle that announces them"

[[crossing]]
scheme = "synchroniser"
from   = ["gen_link[*].u_link.u_marker_lock.locked", "gen_link[*].u_link.u_marker_lock.lane_mismatch"]
reason = "lock state and lane mismatch levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_reset.second_stage"]
reason = "link reset flag, asserted with rst_link_n and released on the link clock"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
reason = "link reset pin, cleared at once and released through the link reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
reason = "core reset pin, asserted and released through the core reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "test mode pin, static in use"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"
