# ------------------------------------------------------------------------------
# failing_endpoints.tcl
# Failing endpoints of one mode and corner
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
source flow/handoff_reports.tcl

set mode $::env(HANDOFF_MODE)
puts "handoff: reading $::env(SDC_DIR)/$mode.sdc"
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "handoff: read"
set_propagated_clock [all_clocks]

# One line a failing endpoint, its worst path only: side, path group, slack in
# ps, startpoint, endpoint. The last line counts every endpoint, so that an
# empty list is told apart from a session that listed nothing.
set channel [open $::env(ENDPOINT_LIST) w]
puts $channel "side\tgroup\tslack_ps\tstartpoint\tendpoint"
foreach side {max min} {
  set endpoints 0
  set failing 0
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
    incr endpoints
    set slack [in_ps [$path_end slack]]
    if {[number_or_inf $slack] eq "INF" || $slack >= 0} {
      continue
    }
    incr failing
    puts $channel [format "%s\t%s\t%.1f\t%s\t%s" $side [$path_end path_group_name] $slack \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
  }
  puts $channel "# $side endpoints $endpoints failing $failing"
}
close $channel
