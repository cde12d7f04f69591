# ------------------------------------------------------------------------------
# scan_swap.tcl
# Plain flip-flops replaced by their scan twins
# ------------------------------------------------------------------------------

# The twin has two more pins, so each flop is rebuilt under its own name with
# its old connections. SE goes to scan_en at once, SI waits for the stitch.
# Clock and reset synchronizers of SCAN_EXCLUDE stay plain.

set block [ord::get_db_block]
set db    [$block getDb]

array set twin {}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  set twin($plain) [$db findMaster $scan]
  if {$twin($plain) eq "NULL"} {
    error "scan_swap: no master $scan"
  }
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists twin($plain)]} continue
  set name [$inst getName]
  if {[regexp $::env(SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin($plain) $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

if {$swapped == 0} {
  error "scan_swap: no flip-flop was swapped"
}
puts "scan_swap: $swapped flip-flops swapped, $kept kept plain"
