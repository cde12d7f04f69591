# ------------------------------------------------------------------------------
# write_paths.tcl
# Setup and hold paths into one macro pin, with their clock paths, at one
# corner
# ------------------------------------------------------------------------------

# The what-if of the macro clock offset reads each cell's delay on the worst
# write path and on the macro's clock path at SS and at FF, one corner a
# session, so that no corner's delays leak into the other's.

source flow/handoff_load.tcl
source flow/handoff_reports.tcl

set mode $::env(HANDOFF_MODE)
puts "handoff: reading $::env(SDC_DIR)/$mode.sdc"
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "handoff: read"
set_propagated_clock [all_clocks]

set pin [get_pins $::env(WRITE_PIN)]
if {[llength $pin] != 1} {
  error "write_paths: no single pin $::env(WRITE_PIN)"
}
set channel [open $::env(WRITE_PATH_REPORT) w]
puts $channel "# $::env(WRITE_PIN), mode $mode, corner $::env(HANDOFF_CORNER)"
close $channel
foreach side {max min} {
  report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {input_pin slew cap fanout} \
    -digits 1 >> $::env(WRITE_PATH_REPORT)
}
