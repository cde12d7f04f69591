# ------------------------------------------------------------------------------
# netlist_patch.sdc
# Core clock of the ECO 1 patch logic
# ------------------------------------------------------------------------------
# Times in ps. The patch is mapped at the block's core period, with its inputs
# arriving late in the cycle as the block's registers and cones give them.

create_clock -name clk_core -period 1000 [get_ports clk]
set_input_delay  300 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk_core [all_outputs]
