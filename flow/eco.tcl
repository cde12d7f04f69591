# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair on extracted wires of the routed database
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_DIR)/route/routed.odb

set ::clock_tree_built 1
load_modes $::env(MODES)
keep_macro_hold_margin $::env(MODES)

set report $::env(STAGE_DIR)/slack.rpt
close [open $report w]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The router's own extraction is read back, since extracting here would drop
# the router's patches from the database that this stage saves.
read_spef $::env(FLOW_DIR)/route/routed.spef
lassign [report_scene_slack $report routed] setup hold
report_macro_hold $report routed
# Hold is aimed a few ps past zero, since sign-off's own extraction reads
# the shortest paths about a ps apart from this one. At the macro inputs it is
# aimed past MACRO_HOLD_MARGIN as well.
set mend [expr {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) || $::env(ECO_SLEW_MARGIN) ne ""}]
if {!$mend} {
  puts "eco: timing met on extracted wires with margin, nothing to mend"
  save_stage eco
}

# ------------------------------------------------------------------------------
# Repair and incremental route
# ------------------------------------------------------------------------------

if {$mend} {
  # Fill comes out so that new cells find room, and every net whose pins move
  # loses its wires, so that the router takes it up again.
  remove_fillers
  unset_dont_use $::env(ECO_HOLD_CELLS)
  global_route -start_incremental
  if {$::env(ECO_SLEW_MARGIN) ne ""} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0
  }
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  set_dont_use $::env(DONT_USE)

  source flow/pin_access.tcl
  set guards [guard_macro_pins]
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
  release_macro_pins $guards

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  save_stage eco

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/eco.spef
  read_spef $::env(STAGE_DIR)/eco.spef
  report_scene_slack $report eco
  report_cells eco
}

set macro_hold [report_macro_hold $report eco]
if {$macro_hold < $::env(MACRO_HOLD_MARGIN)} {
  puts [format "eco: hold at the macro inputs %.1f ps, short of the %s ps target" $macro_hold $::env(MACRO_HOLD_MARGIN)]
} else {
  puts [format "eco: hold at the macro inputs %.1f ps, target %s ps met" $macro_hold $::env(MACRO_HOLD_MARGIN)]
}
