# ------------------------------------------------------------------------------
# corners.tcl
# Views at both corners and the timing modes
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The macros have one typical view, which serves both corners.
set slow_libraries [concat $::env(LOGIC_LIBS) $::env(CLOCK_LIBS) $::env(PORT_LIBS) $::env(MACRO_LIBS)]
set fast_libraries [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set read {}
foreach library [concat $slow_libraries $fast_libraries] {
  if {$library in $read} continue
  read_liberty $library
  lappend read $library
}

set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------

# Every mode is timed at SS and FF. The estimates and extraction have one set
# of rules on this kit, so max and min RC are the same wires.
proc load_modes {modes} {
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
  }
  foreach mode $modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  }
  foreach mode $modes {
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}

# ------------------------------------------------------------------------------
# Hold margin at the macros
# ------------------------------------------------------------------------------

# Repair sees the macros' hold checks against a larger clock uncertainty, so
# that every macro input keeps MACRO_HOLD_MARGIN over what sign-off asks.
# Reports add the margin back to give the real slack.
proc keep_macro_hold_margin {modes} {
  set uncertainty [expr {$::env(CLOCK_HOLD_UNCERTAINTY) + $::env(MACRO_HOLD_MARGIN)}]
  set macros [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *]
  set clock_pins {}
  foreach name $::env(MACRO_CLOCK_PINS) {
    lappend clock_pins {*}[get_pins -of_objects $macros -filter "lib_pin_name == $name"]
  }
  if {[llength $clock_pins] == 0} {
    error "keep_macro_hold_margin: no macro clock pins"
  }
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold $uncertainty $clock_pins
  }
  set_mode [lindex $modes 0]
  set ::macro_hold_margin $::env(MACRO_HOLD_MARGIN)
}

