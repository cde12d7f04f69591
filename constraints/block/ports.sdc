# ------------------------------------------------------------------------------
# ports.sdc
# Budgets of the core ports
# ------------------------------------------------------------------------------
# The mode sets port_clock before this file is read, after its clocks, case
# analysis and loads. The budgets come from the level's periods file, and
# scan_shift sets its own.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core interfaces, east and north edges
# ------------------------------------------------------------------------------
set outside [at_mean_arrival $port_clock]

# Bundle output
set bundle_inputs  [get_ports bundle_out_ready]
set bundle_outputs [get_ports {bundle_out_data[*] bundle_out_lanes[*] bundle_out_marker bundle_out_valid}]
set_input_delay  {*}$outside -max $bundle_budget $bundle_inputs
set_input_delay  {*}$outside -min 0   $bundle_inputs
set_output_delay {*}$outside -max $bundle_budget $bundle_outputs
set_output_delay {*}$outside -min 0   $bundle_outputs

# Configuration streams
set cfg_inputs  [get_ports {cfg_req_data[*] cfg_req_valid cfg_rsp_ready}]
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_data[*] cfg_rsp_valid}]
set_input_delay  {*}$outside -max $config_budget $cfg_inputs
set_input_delay  {*}$outside -min 0   $cfg_inputs
set_output_delay {*}$outside -max $config_budget $cfg_outputs
set_output_delay {*}$outside -min 0   $cfg_outputs

# Link mask
set mask_outputs [get_ports {link_mask[*]}]
set_output_delay {*}$outside -max $mask_budget $mask_outputs
set_output_delay {*}$outside -min 0   $mask_outputs

# cfg_req_ready, cfg_rsp_valid and bundle_out_valid are gated by the core reset
# synchronizer's second flop. That gating is an ordinary clk_core path into the
# budgets above and needs no exception of its own.
