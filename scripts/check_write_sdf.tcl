# ------------------------------------------------------------------------------
# check_write_sdf.tcl
# Cell and wire delays for the pulse simulation
# ------------------------------------------------------------------------------

source scripts/check_load.tcl

# Nominal delays with propagated clocks. Arcs that the mode would disable
# are written too, since both gates switch in the simulation.
unset_timing_derate
set_propagated_clock [all_clocks]
write_sdf -divider . -compute_unused_arcs $::env(CHECK_SDF)
puts "check_write_sdf: $::env(CHECK_SDF)"
