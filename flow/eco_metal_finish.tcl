# ------------------------------------------------------------------------------
# eco_metal_finish.tcl
# Database of a metal-only ECO from its spliced DEF
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
set stage_dir $::env(STAGE_DIR)
set prefix $::env(ECO_NAME)
read_def $stage_dir/$prefix.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Marks of the start
# ------------------------------------------------------------------------------

set channel [open $stage_dir/marks.txt]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line kind name
  switch -- $kind {
    instance_dont_touch { [$block findInst $name] setDoNotTouch 1 }
    instance_locked     { [$block findInst $name] setPlacementStatus LOCKED }
    net_dont_touch      { [$block findNet $name] setDoNotTouch 1 }
  }
}
close $channel

# The tie nets of the spares stay dont_touch, the new tie-high nets too.
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $stage_dir/$prefix.odb

# ------------------------------------------------------------------------------
# Checks and parasitics
# ------------------------------------------------------------------------------

source $::env(WIRING_CHECK)
set opens [wiring_faults]
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [count_markers $stage_dir/drc.rpt]
puts "eco_metal_finish: $markers router violations, $opens wiring faults"

set ::clock_tree_built 1
load_modes $::env(MODES)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$prefix.spef
read_spef $stage_dir/$prefix.spef
set report $stage_dir/slack.rpt
close [open $report w]
report_scene_slack $report extracted
