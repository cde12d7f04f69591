# ------------------------------------------------------------------------------
# handoff_views.tcl
# Abstract and netlists of the final layout
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
puts "handoff: reading $::env(HANDOFF_DESIGN)"
read_db $::env(HANDOFF_DESIGN)
puts "handoff: read"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $::env(HANDOFF_PG_NETLIST)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Layers are closed over the block but for a band at its edge, where the
# shapes are kept as drawn. The pins' own clearances are cut afterwards,
# because the band still covers the outer end of each pin.
write_abstract_lef -edge_detail $::env(HANDOFF_LEF_EDGE) $::env(HANDOFF_RAW_LEF)
