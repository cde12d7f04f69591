# ------------------------------------------------------------------------------
# synthesis.tcl
# Flat gate-level synthesis of the block
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow-corner logic libraries first, since the first one sets the units, and
# the macro views last.
foreach library [concat $::env(LOGIC_LIBS) $::env(CLOCK_LIBS) $::env(PORT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]

set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $::env(DESIGN) -unit_per_file $::env(RTL_FILES)

# Every register of the RTL keeps its own flip-flop under its own name, with the
# stored value never inverted, so that the equivalence and structure checks can
# pair registers one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_self_check > $reports/self_check.rpt

write_netlist -flat $::env(SYNTH_NETLIST)
