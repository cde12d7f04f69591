# ------------------------------------------------------------------------------
# check_load.tcl
# Layout, one corner's views and parasitics
# ------------------------------------------------------------------------------

# Slow views are the flow's own. Other corners take the same files under the
# corner's name, and the macro keeps its single typical view.
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
  error "check_load: corner $corner is not SS or FF"
}

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

foreach library [concat $::env(LOGIC_LIBS) $::env(CLOCK_LIBS) $::env(PORT_LIBS)] {
  set file [string map [list _SS_ _${corner}_] $library]
  if {![file exists $file]} {
    error "check_load: no $corner view $file"
  }
  read_liberty $file
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}

if {![file exists $::env(CHECK_DEF)]} {
  error "check_load: no layout $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)

read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Routed layouts are extracted, and a placed layout gets estimates with clock
# wires on M5, as in placement.
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "estimate"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  error "check_load: parasitics '$parasitics' are neither estimate, extract nor a SPEF file"
}
puts "check_load: $::env(CHECK_DEF), corner $corner, parasitics $parasitics"
