# ------------------------------------------------------------------------------
# pin_access.tcl
# M5 kept off the macros while routing
# ------------------------------------------------------------------------------

# The macros' M4 supply bars start 24 nm behind the signal pins, in line with
# a third of them. A pin reached by a via from an M5 track inside the macro
# puts its M4 landing on a bar, which left about 5,000 markers at the pin
# edges. M5 is therefore kept off each macro but for its two edge strips, so
# that pins are reached along M4. Returns the obstructions, which come out
# again once the wires stand.
proc guard_macro_pins {} {
  set block [ord::get_db_block]
  set edge  [expr {round($::env(MACRO_M5_EDGE) * [$block getDbUnitsPerMicron])}]
  set layer [[[$block getDb] getTech] findLayer $::env(MACRO_GUARD_LAYER)]
  set guards {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend guards [odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] + $edge}] [$box yMin] [expr {[$box xMax] - $edge}] [$box yMax]]
  }
  return $guards
}

proc release_macro_pins {guards} {
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
}
