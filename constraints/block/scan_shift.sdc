# ------------------------------------------------------------------------------
# scan_shift.sdc
# Both trees on scan_clk, shift and capture
# ------------------------------------------------------------------------------

source constraints/block/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_clk reaches both trees through the scan muxes. scan_en is left free, so
# its network, the shift paths and the clock-gate test enables are timed.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Forwarded link clock
# ------------------------------------------------------------------------------
# phy_word_clk is a leaf of the link tree driven out on the west edge.
create_generated_clock -name phy_word_clk -source [get_ports scan_clk] -divide_by 1 [get_ports phy_word_clk]
set_clock_uncertainty -setup 300 [get_clocks phy_word_clk]
set_clock_uncertainty -hold  8   [get_clocks phy_word_clk]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# The core ports keep their 1.0 GHz budgets, counted on scan_clk, at every
# level, since the scan clock does not change.
set port_clock    scan_clk
set bundle_budget 550
set config_budget 500
set mask_budget   550
source constraints/block/ports.sdc

# PHY words take 40% of the scan period, on scan_clk like every other port.
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_input_delay {*}$outside -max 4000 $phy_inputs
set_input_delay {*}$outside -min 0    $phy_inputs

# Scan pins take the configuration ports' 500 ps.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 500 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
source constraints/block/asynchronous.sdc

# The fabric gates feed the deselected side of the link scan mux, so scan_en at
# their test enables has no timing of its own against the fabric clocks. It is
# bounded like any other crossing.
set fabric_test_enables [get_pins {u_link_clock.u_gate_hi.u_cell/SE u_link_clock.u_gate_lo.u_cell/SE}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to $fabric_test_enables
set_false_path -hold -from [get_ports scan_en] -to $fabric_test_enables
