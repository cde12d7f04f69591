# ------------------------------------------------------------------------------
# netlist_patch_1g25.sdc
# Core clock of the ECO 1 patch logic on the 1.25 GHz grade
# ------------------------------------------------------------------------------
# Times in ps. The patch is mapped at the grade's 0.8 ns core period. Flop
# outputs and decoded request fields arrive early in the cycle. health_next,
# the old next state of a health flop, is the late end of the window's
# threshold compare, and the old next states of the mask and response flops
# end their own cones: these are given most of the period, so that the mapping
# leaves a single gate between each of them and every endpoint that it
# reaches (the changed D pins and the clean_windows flops' D pins). Outputs
# drive flop D pins, with their setup time and the clock's uncertainty.

create_clock -name clk_core -period 800 [get_ports clk]
set_input_delay  150 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  750 -clock clk_core [get_ports {health_next[*]}]
set_input_delay  650 -clock clk_core [get_ports {mask_next[*] response_next[*]}]
set_output_delay 20  -clock clk_core [all_outputs]
set_dont_touch [get_nets {health_next[*]}]
