# ------------------------------------------------------------------------------
# handoff_load.tcl
# Final layout at one corner, with its parasitics
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Only the named corner is loaded. The macros' typical view serves both.
set corner $::env(HANDOFF_CORNER)
if {$corner eq "SS"} {
  set libraries [concat $::env(LOGIC_LIBS) $::env(CLOCK_LIBS) $::env(PORT_LIBS) $::env(MACRO_LIBS)]
} elseif {$corner eq "FF"} {
  set libraries [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
} else {
  error "handoff_load: corner $corner is not SS or FF"
}
foreach library $libraries {
  read_liberty $library
}

# The read-backs take the design from the hand-off netlist.
set design_file $::env(HANDOFF_DESIGN)
puts "handoff: reading $design_file"
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_verilog $design_file
  link_design $::env(DESIGN)
}
puts "handoff: read"
puts "handoff: reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)
puts "handoff: read"

# Port budgets follow the built clock tree.
set ::clock_tree_built 1
