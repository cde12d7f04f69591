# ------------------------------------------------------------------------------
# handoff_spef.tcl
# Parasitics of the final layout
# ------------------------------------------------------------------------------

# The libraries are read as in the final stage, whose extraction this
# repeats. Without them, the wire values of setRC.tcl changed the extracted
# resistances.
source flow/load.tcl
puts "handoff: reading $::env(HANDOFF_DESIGN)"
read_db $::env(HANDOFF_DESIGN)
puts "handoff: read"

# The kit has one set of extraction rules, so one SPEF serves every corner.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
