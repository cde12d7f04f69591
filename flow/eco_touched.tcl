# ------------------------------------------------------------------------------
# eco_touched.tcl
# Touched endpoints of an ECO in one mode and corner
# ------------------------------------------------------------------------------

# Sign-off times each mode and corner in a session of its own, and a session
# with every scene loaded read one touched endpoint 5 ps kinder than it did
# (u_config.responding in scan_shift at SS on the grade, run r20). The
# touched endpoints are therefore read here one mode and corner at a time,
# without the repair's extra margin at the macro clock pins.

source flow/eco_endpoints.tcl

# The session of the flow's timing reports, which agree with sign-off: one
# corner's views, the database and its parasitics, then the mode's
# constraints with the clocks propagated.
set mode $::env(ECO_READ_MODE)
set corner $::env(ECO_READ_CORNER)
set prefix $::env(ECO_NAME)
set input_dir $::env(ECO_READ_DIR)
set ::env(HANDOFF_CORNER) $corner
set ::env(HANDOFF_DESIGN) $input_dir/$prefix.odb
set ::env(HANDOFF_SPEF) $input_dir/$prefix.spef
source flow/handoff_load.tcl
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set touched_nets [lsort -unique [concat [eco_read_names $input_dir/touched_nets.txt] \
  [eco_read_names $input_dir/rerouted_nets.txt]]]
set new_cells [eco_read_names $input_dir/new_cells.txt]
set objects [eco_endpoint_objects [eco_touched_endpoints $block $touched_nets $new_cells]]

set report $::env(STAGE_DIR)/touched.rpt
close [open $report w]
set hold [eco_report_endpoint_slack $report "${mode}_$corner, a session of its own" $objects]

set scene [lindex [sta::scenes] 0]
set worst_all [expr {[sta::worst_slack_scene $scene min] * 1e12}]
set channel [open $::env(STAGE_DIR)/touched.csv w]
puts $channel [format "%s,%s,%.1f,%.1f" $mode $corner $hold $worst_all]
close $channel
