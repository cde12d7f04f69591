# ------------------------------------------------------------------------------
# place.tcl
# Scan swap, global placement, stitch and legal placement
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_DIR)/pdn/pdn.odb
load_timing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires are estimated on M5 and above, as the tree will be built there,
# in place of the platform's far more resistive default.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

source flow/regions.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
release_regions

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
source flow/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_wns
report_tns

save_stage placed
# Taps carry no logic, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/$::env(DESIGN).v
