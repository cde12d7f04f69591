# ------------------------------------------------------------------------------
# handoff_model.tcl
# Block timing model at one mode and corner
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
source flow/handoff_reports.tcl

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

write_timing_model -library_name $::env(DESIGN)_${mode}_$corner -cell_name $::env(DESIGN) $::env(HANDOFF_LIB)

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# The model cannot carry the credit for clock paths shared between the
# forwarded clock and the capture registers, so it is compared without it.
# The figures with the credit show what the model gives up.
port_figures $::env(HANDOFF_FIGURES).credit
set ::sta_crpr_enabled 0
port_figures $::env(HANDOFF_FIGURES)
