# ------------------------------------------------------------------------------
# handoff_sdc.tcl
# Mode constraints written flat on the final layout
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
source flow/handoff_reports.tcl

set mode $::env(HANDOFF_MODE)
puts "handoff: reading $::env(SDC_DIR)/$mode.sdc"
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "handoff: read"
set_propagated_clock [all_clocks]

# The budgets' reference pins and every number are written as the timer
# holds them, so the file sources nothing.
write_sdc $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Figures for the read-back
# ------------------------------------------------------------------------------

set channel [open $::env(HANDOFF_SDC_FIGURES) w]
foreach side {max min} {
  dict for {group entry} [group_slacks $side] {
    puts $channel [format "%s\t%s\t%.3f\t%.3f\t%d" $side $group \
      [dict get $entry worst] [dict get $entry total] [dict get $entry endpoints]]
  }
}
puts $channel "unconstrained\t[llength [unconstrained_endpoints $::env(STAGE_DIR)/unconstrained.txt]]"
close $channel
