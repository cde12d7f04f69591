# ------------------------------------------------------------------------------
# eco_metal_touched.tcl
# Touched endpoints and leaves of a metal-only ECO
# ------------------------------------------------------------------------------

# One mode and corner in a session of their own, as sign-off times them. The
# same reading of the start names the same pins, so that the two compare.

source flow/eco_endpoints.tcl
source flow/reports.tcl

set mode $::env(ECO_READ_MODE)
set corner $::env(ECO_READ_CORNER)
set stage_dir $::env(ECO_STAGE_DIR)
set ::env(HANDOFF_CORNER) $corner
set ::env(HANDOFF_DESIGN) $::env(ECO_READ_ODB)
set ::env(HANDOFF_SPEF) $::env(ECO_READ_SPEF)
source flow/handoff_load.tcl
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]

# ------------------------------------------------------------------------------
# Names of the ECO
# ------------------------------------------------------------------------------

set touched_nets [eco_read_names $stage_dir/touched_nets.txt]
set used_spares {}
foreach line [eco_read_names $stage_dir/spares_used.txt] {
  lappend used_spares [lindex $line 0]
}
set used_spares [lsort -unique $used_spares]

# Clock nets of the ECO that reach registers of the start: the leaves that
# gained a sink
set leaves {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] ne "CLOCK"} continue
  dict set leaves $name 1
}
if {![dict size $leaves]} {
  error "eco_metal_touched: no touched clock leaf"
}

# Registers of the start on those leaves, named alike in both databases
set leaf_registers {}
dict for {name flag} $leaves {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {[regexp $::env(SPARE_PATTERN) [$inst getName]]} continue
    lappend leaf_registers [$inst getName]
  }
}
set leaf_registers [lsort $leaf_registers]

# ------------------------------------------------------------------------------
# Clock arrival at every sink of the touched leaves
# ------------------------------------------------------------------------------

set channel [open $::env(STAGE_DIR)/arrival.csv w]
foreach name $leaf_registers {
  set found [rising_arrival [get_pins [string map {\\ {}} $name/CLK]] [$scene name]]
  if {![llength $found]} {
    error "eco_metal_touched: no clock arrival at $name/CLK"
  }
  puts $channel [format "%s,%s,%s,%s,%.2f" $::env(ECO_READ_KIND) $mode $corner $name [lindex [lindex $found 0] 2]]
}
close $channel

# ------------------------------------------------------------------------------
# Worst path launched from a register on a touched leaf
# ------------------------------------------------------------------------------

set clock_pins {}
foreach name $leaf_registers {
  lappend clock_pins {*}[get_pins [string map {\\ {}} $name/CLK]]
}
set launched {}
foreach side {max min} {
  set worst ""
  set where ""
  foreach path_end [sta::find_timing_paths -from $clock_pins -path_delay $side -scenes [$scene name] \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [$path_end pin]]
    }
  }
  if {$worst eq ""} {
    error "eco_metal_touched: no $side path launched from the touched leaves"
  }
  lappend launched $worst $where
}

# ------------------------------------------------------------------------------
# Touched endpoints
# ------------------------------------------------------------------------------

# At the start the spares are free and the changed nets differ, so the start's
# reading takes the ECO's endpoint list.
if {$::env(ECO_READ_KIND) eq "eco"} {
  set names [eco_touched_endpoints $block $touched_nets $used_spares]
  set channel [open $::env(STAGE_DIR)/endpoints.txt w]
  puts $channel [join $names "\n"]
  close $channel
} else {
  set names {}
  foreach name [eco_read_names $::env(ECO_ENDPOINTS)] {
    if {[regexp $::env(SPARE_PATTERN) $name]} continue
    lappend names $name
  }
}
set objects [eco_endpoint_objects $names]
set report $::env(STAGE_DIR)/touched.rpt
close [open $report w]
set hold [eco_report_endpoint_slack $report "${mode}_$corner, $::env(ECO_READ_KIND)" $objects]

set channel [open $::env(STAGE_DIR)/touched.csv w]
puts $channel [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%s,%.1f,%s" $::env(ECO_READ_KIND) $mode $corner [llength $objects] \
  [expr {[sta::worst_slack_scene $scene min] * 1e12}] $hold [lindex $launched 0] [lindex $launched 1] [lindex $launched 2] [lindex $launched 3]]
close $channel
