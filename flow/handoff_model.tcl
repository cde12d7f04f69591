# ------------------------------------------------------------------------------
# handoff_model.tcl
# Block timing model at one mode and corner
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
source flow/handoff_reports.tcl
source flow/handoff_bounds.tcl
source flow/handoff_delays.tcl

# The constraints are read from a copy without set_driving_cell, because the
# model would count the outside driver into every arc. The copy sources its
# siblings by relative paths, so it is read from its own root.
set mode $::env(HANDOFF_MODE)
set root [pwd]
cd $::env(HANDOFF_UNDRIVEN)
puts "handoff: reading $::env(SDC_DIR)/$mode.sdc without drivers"
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "handoff: read"
cd $root
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# The flat block's figures come first, from the timer's own delays. The model
# cannot carry the credit for clock paths shared between the forwarded clock
# and the capture registers, so it is compared without it. The figures with
# the credit show what the model gives up.
port_figures $::env(HANDOFF_FIGURES).credit
set ::sta_crpr_enabled 0
port_figures $::env(HANDOFF_FIGURES)
set ::sta_crpr_enabled 1

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# The model writer takes the timer's early delays on the input interface
# arcs (handoff_delays.tcl).
hold_input_interface_delays

# The model would time a set_max_delay from a port by the plain checks at its
# ends, against the ends' own clocks (scan_en into the fabric clock gates' test
# enables, against clk_fab_hi and clk_fab_lo). Those checks are cut while the
# model is written, and each bound is then put into the port's setup arc.
set bounds [bounded_ends]
set written $::env(HANDOFF_LIB)
if {[dict size $bounds]} {
  set written $::env(STAGE_DIR)/unbounded.lib
}
cut_bounded_checks $bounds set_disable_timing
write_timing_model -library_name $::env(DESIGN)_${mode}_$corner -cell_name $::env(DESIGN) $written
cut_bounded_checks $bounds unset_disable_timing
if {[dict size $bounds]} {
  carry_bounds $written $::env(HANDOFF_LIB) $bounds
}
