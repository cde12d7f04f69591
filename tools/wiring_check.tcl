# ------------------------------------------------------------------------------
# wiring_check.tcl
# Opens, dead ends and overlaps of the wiring
# ------------------------------------------------------------------------------

# The layout tool's own check of the routed metal; returns the fault count.
proc wiring_faults {} {
  return [check_wiring -verbose]
}
