# ------------------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlist and extracted timing
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(ROUTED_ODB)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/final.v

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set report $::env(STAGE_DIR)/final.rpt
close [open $report w]
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
drt::check_drc -output_file $::env(STAGE_DIR)/drc.rpt
set markers [count_markers $::env(STAGE_DIR)/drc.rpt]
check_placement -verbose
lassign [report_cells final] cells area share
puts "final: $markers router violations, $antennas antenna violations"

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
load_modes $::env(MODES)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef
report_scene_slack $report extracted
report_macro_hold $report extracted
report_clock_trees $::env(STAGE_DIR)/clocks.rpt [lmap scene [sta::scenes] { $scene name }]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.rpt
report_design_area
