# ------------------------------------------------------------------------------
# clocks.sdc
# Source clocks, margins and port environment
# ------------------------------------------------------------------------------
# Times in ps, capacitances in fF. The level's periods file sets the periods
# and setup margins of the functional clocks.

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Fabric clocks
# ------------------------------------------------------------------------------
# Both are defined in every mode, so that the select synchronizers are timed
# in all three.
create_clock -name clk_fab_hi -period $fabric_high_period [get_ports clk_fab_hi]
set_clock_uncertainty -setup $fabric_high_setup_uncertainty [get_clocks clk_fab_hi]
set_clock_uncertainty -hold  8  [get_clocks clk_fab_hi]

create_clock -name clk_fab_lo -period $fabric_low_period [get_ports clk_fab_lo]
set_clock_uncertainty -setup $fabric_low_setup_uncertainty [get_clocks clk_fab_lo]
set_clock_uncertainty -hold  8  [get_clocks clk_fab_lo]

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------
# The 100 MHz test pin is the same at every level.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
