# ------------------------------------------------------------------------------
# crossing_paths.tcl
# Paths that cross the die from west to east
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
read_sdc $::env(SDC_DIR)/$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc location {pin} {
  set name [get_full_name $pin]
  if {[catch {set iterm [$::block findITerm $name]}] || $iterm eq "NULL"} {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Worst setup path of a class: its start, end, Manhattan length, data delay
# from the launching pin and slack.
proc crossing {report class link args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "crossing_paths: no path for $class of link $link"
  }
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin   [get_property [lindex $points end] pin]
  lassign [location $start_pin] x0 y0
  lassign [location $end_pin] x1 y1
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $report [format "%-28s %4d %8.1f %8.1f %8.1f  %s -> %s" $class $link \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $delay [get_property $path slack] \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}

set report [open $::env(STAGE_DIR)/crossing_paths.rpt w]
puts $report "# $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER), worst setup path of each class"
puts $report [format "%-28s %4s %8s %8s %8s  %s" class link um delay_ps slack_ps path]
for {set link 0} {$link < $::env(LINKS)} {incr link} {
  set unit "gen_link?$link?.u_link"
  crossing $report "PHY register to delay line" $link -to [get_pins $unit.u_delay_line.u_bank*.u_macro/wdata_in*]
  crossing $report "correction to deskew write" $link -from [get_cells $unit.u_correct.*] \
    -to [get_pins $unit.u_deskew_buffer.u_bank*.u_macro/wdata_in*]
  crossing $report "writer to deskew write" $link -to [get_pins $unit.u_deskew_buffer.u_bank*.u_macro/wdata_in*]
  crossing $report "deskew read to reader" $link -through [get_pins $unit.u_deskew_buffer.u_bank*.u_macro/rdata_out*]
  set lane {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend lane [get_ports [format {bundle_out_data\[%d\]} [expr {$link * 64 + $bit}]]]
  }
  crossing $report "reader to bundle output" $link -to $lane
}
close $report
