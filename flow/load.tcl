# ------------------------------------------------------------------------------
# load.tcl
# Views and timing set-up shared by every stage
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(LOGIC_LIBS) $::env(CLOCK_LIBS) $::env(PORT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}

set_dont_use $::env(DONT_USE)

proc load_timing {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}
