# ------------------------------------------------------------------------------
# asynchronous.sdc
# Rate select, select synchronizers and reset pins
# ------------------------------------------------------------------------------
# Read in every mode. The pins' bounds are the specification's crossing bound
# at every level, since the pins are static or on the test clock. Only the
# select enables take a period-bound value from the level.

# ------------------------------------------------------------------------------
# Rate select
# ------------------------------------------------------------------------------
# rate_sel is asynchronous and static between switches. The cross-coupled
# enables make the order in which the two first stages see it irrelevant, so
# the specification's full crossing bound is used.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]

# ------------------------------------------------------------------------------
# Select enables between the fabric clocks
# ------------------------------------------------------------------------------
set select_hi_first  [get_cells {u_link_clock.u_select_hi.first_stage$*}]
set select_lo_first  [get_cells {u_link_clock.u_select_lo.first_stage$*}]
set select_hi_second [get_cells {u_link_clock.u_select_hi.second_stage$*}]
set select_lo_second [get_cells {u_link_clock.u_select_lo.second_stage$*}]

# Each enable reaches the other side's first stage through one gate, and the
# two synchronizers sit together at the clock root. Half a fast period is ample
# there, and it lengthens a switch by no more than that.
set_max_delay $select_bound -ignore_clock_latency -from $select_lo_second -to $select_hi_first
set_false_path -hold -from $select_lo_second -to $select_hi_first

# The same bound, in the other direction.
set_max_delay $select_bound -ignore_clock_latency -from $select_hi_second -to $select_lo_first
set_false_path -hold -from $select_hi_second -to $select_lo_first

# ------------------------------------------------------------------------------
# Link reset
# ------------------------------------------------------------------------------
# rst_link_n clears the link reset synchronizer at once and is released through
# it. The bound applies at the clear pins. The assertion through the clear arc
# is not a timed path, and it settles while the reset is held.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------
# rst_core_n enters only the first flop of the core reset synchronizer, which
# asserts and releases on a clock edge. The specification's crossing bound is
# used.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
