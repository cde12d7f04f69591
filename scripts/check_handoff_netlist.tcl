# ------------------------------------------------------------------------------
# check_handoff_netlist.tcl
# Netlist with supplies read back and linked
# ------------------------------------------------------------------------------

source scripts/check_handoff_report.tcl
source flow/load.tcl

puts "handoff: reading $::env(HANDOFF_PG_NETLIST)"
read_verilog $::env(HANDOFF_PG_NETLIST)
link_design $::env(DESIGN)
puts "handoff: read"
say "netlist: $::env(HANDOFF_PG_NETLIST)"

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set supplies {POWER VDD GROUND VSS}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing {}
foreach {type net} $supplies {
  if {$net ni $ports} {
    lappend missing $net
  }
}
verdict [expr {![llength $missing]}] "supply ports" "[llength $ports] ports, supply ports missing: [llength $missing]" $missing

set instances 0
set pins 0
set wrong {}
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supplies $type]} continue
    incr pins
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$name ne [dict get $supplies $type]} {
      lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] ($type) on $name"
    }
  }
}
verdict [expr {$pins > 0 && ![llength $wrong]}] "supply pins" \
  "$instances instances, $pins supply pins, [llength $wrong] not on their supply net" $wrong

finish netlist
