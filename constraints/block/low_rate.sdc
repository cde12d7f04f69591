# ------------------------------------------------------------------------------
# low_rate.sdc
# Link tree on clk_fab_lo
# ------------------------------------------------------------------------------

source constraints/block/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional clocks reach both trees through the scan muxes.
set_case_analysis 0 [get_ports scan_mode]

# Shift is off, so the clock-gate test enables stay low.
set_case_analysis 0 [get_ports scan_en]

# The high-rate gate is shut, so the link tree carries clk_fab_lo alone.
set_case_analysis 0 [get_pins u_link_clock.u_gate_hi.u_cell/ENA]

# ------------------------------------------------------------------------------
# Forwarded link clock
# ------------------------------------------------------------------------------
# phy_word_clk is a leaf of the link tree driven out on the west edge.
create_generated_clock -name phy_word_clk -source [get_ports clk_fab_lo] -divide_by 1 [get_ports phy_word_clk]
set_clock_uncertainty -setup $fabric_low_setup_uncertainty [get_clocks phy_word_clk]
set_clock_uncertainty -hold  8  [get_clocks phy_word_clk]

# ------------------------------------------------------------------------------
# PHY receive
# ------------------------------------------------------------------------------
# The PHY launches on phy_word_clk, so these count from that pin and not from
# the mean register arrival.
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_input_delay -clock phy_word_clk -max $phy_low_input $phy_inputs
set_input_delay -clock phy_word_clk -min 0   $phy_inputs

# ------------------------------------------------------------------------------
# Core ports and crossings
# ------------------------------------------------------------------------------
set port_clock clk_core
source constraints/block/ports.sdc

source constraints/block/asynchronous.sdc

source constraints/block/crossings.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# scan_en is held at 0 in this mode, so no flop captures a shift input and the
# chain outputs carry no data. They are bounded as asynchronous pins, so that
# no path leaves the block untimed. The shift paths are timed in scan_shift.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
