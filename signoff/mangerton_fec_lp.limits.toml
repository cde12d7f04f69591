# ----------------------------------------------------------------------
# mangerton_fec_lp.limits.toml
# Specification limits of the low-power revision
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power]
mode                        = "high_rate"
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[timing]
# Crossing bound
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk_core"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = "clk_fab_hi"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = "clk_fab_lo"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name           = "scan_clk"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Forwarded link clock, one definition per mode
[[timing.clock]]
name           = "phy_word_clk"
modes          = ["high_rate"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = "phy_word_clk"
modes          = ["low_rate"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name           = "phy_word_clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]
optional       = true

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# PHY words count from the forwarded clock pin
[[timing.port]]
name      = "phy_rx_*"
modes     = ["high_rate", "low_rate"]
input_pct = [0, 40]
against   = "pin"

[[timing.port]]
name      = "bundle_out_*"
modes     = ["high_rate", "low_rate"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "cfg_*"
modes     = ["high_rate", "low_rate"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "link_mask*"
modes     = ["high_rate", "low_rate"]
output_ns = [0.0, 0.55]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_payload_gbps"
min    = 194.0

[[goal]]
figure = "bench_rate_switch_resume_cycles"
max    = 416

[[goal]]
figure = "bench_link_pulse_min_ps"
min    = 450

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Workload in high_rate at TT, with 2.0 mW taken for each macro
[[goal]]
figure = "power_mw"
max    = 115.0

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The 1.0 slot, 1.5 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max    = 23012

[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.497
max    = 1.503
