# ------------------------------------------------------------------------------
# check_handoff_spef.tcl
# Parasitics read onto the hand-off netlist
# ------------------------------------------------------------------------------

source scripts/check_handoff_report.tcl
source flow/handoff_load.tcl
say "spef: $::env(HANDOFF_SPEF) on $::env(HANDOFF_DESIGN)"

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

set listing $::env(STAGE_DIR)/unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set lines [split [string trimright [read $channel]] "\n"]
close $channel

# The listing is a count line and its names, once for unannotated drivers and
# once for those annotated in part.
set position 0
foreach kind {unannotated partial} pattern {
  {^Found (\d+) unannotated drivers?\.$}
  {^Found (\d+) partially unannotated drivers?\.$}
} {
  if {![regexp $pattern [lindex $lines $position] -> count]} {
    error "check_handoff_spef: unexpected line '[lindex $lines $position]' in $listing"
  }
  set names($kind) [lmap line [lrange $lines $position+1 $position+$count] { string trim $line }]
  incr position [expr {$count + 1}]
}
if {$position != [llength $lines]} {
  error "check_handoff_spef: [expr {[llength $lines] - $position}] lines left over in $listing"
}

# A driver without parasitics is allowed only where nothing else is on its
# net, such as an unused output of an adder cell, or where it has no net.
set loaded {}
set alone 0
foreach name $names(unannotated) {
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {$object eq ""} {
    lappend loaded "$name is not in the netlist"
    continue
  }
  set net [get_nets -of_objects $object]
  set pins [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]]}]
  if {$pins > 1} {
    lappend loaded "$name drives [get_full_name $net] with [expr {$pins - 1}] loads"
  } else {
    incr alone
  }
}
verdict [expr {![llength $loaded]}] "loaded nets" \
  "[llength $loaded] drivers of loaded nets without parasitics, $alone unannotated drivers alone on their nets" $loaded
verdict [expr {![llength $names(partial)]}] "partial nets" \
  "[llength $names(partial)] drivers with parasitics in part" $names(partial)

finish spef
