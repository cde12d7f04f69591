# ------------------------------------------------------------------------------
# route.tcl
# Global route, repair, detailed route and fill
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_DIR)/repair/repaired.odb

set ::clock_tree_built 1
load_modes $::env(MODES)
keep_macro_hold_margin $::env(MODES)

set report $::env(STAGE_DIR)/slack.rpt
close [open $report w]

# ------------------------------------------------------------------------------
# Macro pin access
# ------------------------------------------------------------------------------

source flow/pin_access.tcl
set guards [guard_macro_pins]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Clock nets keep to M5 and above, as they were estimated, and reach the
# register pins through via stacks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)

global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack $report global_route

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

unset_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
set_dont_use $::env(DONT_USE)

estimate_parasitics -global_routing
report_scene_slack $report global_repair
report_cells global_repair
save_stage global

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so the count is reported and
# no diodes are placed.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
release_macro_pins $guards

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage routed

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it follows the
# saved database, and its SPEF serves the ECO stage.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/routed.spef
read_spef $::env(STAGE_DIR)/routed.spef
report_scene_slack $report extracted
report_macro_hold $report extracted
report_cells routed
