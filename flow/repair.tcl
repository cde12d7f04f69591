# ------------------------------------------------------------------------------
# repair.tcl
# Setup and hold repair in every mode and corner
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_DIR)/cts/cts.odb

# Port budgets count from the mean register arrival once the trees stand.
set ::clock_tree_built 1
load_modes $::env(MODES)
keep_macro_hold_margin $::env(MODES)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report $::env(STAGE_DIR)/slack.rpt
close [open $report w]
estimate_parasitics -placement
report_scene_slack $report tree
report_cells tree

# ------------------------------------------------------------------------------
# Limits and scan enable
# ------------------------------------------------------------------------------

# scan_en is held at 0 in the functional modes, and repair leaves the nets of
# such ports alone unless told otherwise.
repair_design {*}$::env(REPAIR_OPTIONS)
if {[scan_enable_fanout] > $::env(SCAN_ENABLE_FANOUT)} {
  error "repair: scan_en has no buffer tree"
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# The delay cells are barred with the other small cells, and are freed here
# for the macros' 50 ps hold.
unset_dont_use $::env(HOLD_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_scene_slack $report repair
report_macro_hold $report repair
lassign [report_cells repair] cells area share
if {$share > $::env(SLVT_SHARE_MAX)} {
  error [format "repair: SLVT share %.2f%% over %s%%" $share $::env(SLVT_SHARE_MAX)]
}
report_clock_trees $::env(STAGE_DIR)/clocks.rpt [lmap scene [sta::scenes] { $scene name }]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.rpt
report_design_area

save_stage repaired
