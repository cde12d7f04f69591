# ----------------------------------------------------------------------
# mangerton_fec_1g25_eco1.limits.toml
# Specification limits of the 1.25 GHz grade after ECO 1
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 3

# 2.0 mW per macro at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 2.5

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------
# Clocks: 3% of the period for setup, 8 ps for hold
# ----------------------------------------------------------------------

[timing]
# Cap on any crossing bound. Static and test pins keep 1.0 ns; the
# period-bound crossings are tightened in the SDC.
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk_core"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name           = "clk_fab_hi"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name           = "clk_fab_lo"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 1.6
uncertainty_ns = [0.008, 0.048]

# The scan clock keeps its 100 MHz test pin
[[timing.clock]]
name           = "scan_clk"
modes          = ["high_rate", "low_rate", "scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Forwarded link clock, one definition per mode
[[timing.clock]]
name           = "phy_word_clk"
modes          = ["high_rate"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name           = "phy_word_clk"
modes          = ["low_rate"]
period_ns      = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name           = "phy_word_clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]
optional       = true

# ----------------------------------------------------------------------
# Port budgets: the 1.0 GHz budgets' share of the period
# ----------------------------------------------------------------------

# PHY words count from the forwarded clock pin
[[timing.port]]
name      = "phy_rx_*"
modes     = ["high_rate", "low_rate"]
input_pct = [0, 40]
against   = "pin"

# 550 ps of 1.0 ns: 440 ps of 0.8 ns
[[timing.port]]
name       = "bundle_out_*"
modes      = ["high_rate", "low_rate"]
input_pct  = [0, 55]
output_pct = [0, 55]

# 500 ps of 1.0 ns: 400 ps of 0.8 ns
[[timing.port]]
name       = "cfg_*"
modes      = ["high_rate", "low_rate"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "link_mask*"
modes      = ["high_rate", "low_rate"]
output_pct = [0, 55]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Bench figures, with the bench at the grade's clocks
# ----------------------------------------------------------------------

# 194 Gb/s at 1.0 GHz
[[goal]]
figure = "bench_payload_gbps"
min    = 242.5

# Four codeword times
[[goal]]
figure = "bench_rate_switch_resume_cycles"
max    = 416

# 90% of the half period
[[goal]]
figure = "bench_link_pulse_min_ps"
min    = 360

# ----------------------------------------------------------------------
# Outline: the 1.0 GHz block's slot
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 23012
