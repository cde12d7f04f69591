# ------------------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks at placement
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_DIR)/place/placed.odb
source $::env(PLAN)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0
set report   [open $::env(STAGE_DIR)/checks.rpt w]

proc verdict {name count detail} {
  set word [expr {$count == 0 ? "PASS" : "FAIL"}]
  if {$count} {
    incr ::failures
  }
  puts $::report [format "%-4s %-28s %s" $word $name $detail]
  puts [format "%-4s %-28s %s" $word $name $detail]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning of the constraint reader counts: an object that is not found,
# or a command whose lists came out empty.
utl::redirectStringBegin
load_timing
set reader [utl::redirectStringEnd]
set unmatched [lmap line [split $reader "\n"] {
  expr {[regexp {WARNING|ERROR} $line] ? $line : [continue]}
}]
foreach line $unmatched {
  puts $report "  $line"
}
verdict "constraints match" [llength $unmatched] "[llength $unmatched] reader warnings"

# The timer's list of unconstrained endpoints also holds endpoints that only a
# set_max_delay bounds, and the port of the forwarded clock, which is a clock
# source. Those are timed, so an endpoint counts only if no check reaches it.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set listed [utl::redirectStringEnd]
set unconstrained {}
set bounded 0
foreach line [lrange [split $listed "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    if {$pin ne "" && [sta::is_clock_src [sta::get_port_pin $pin]]} continue
  }
  if {$pin eq ""} {
    lappend unconstrained "$name (not found)"
  } elseif {[get_property $pin slack_max] eq "INF"} {
    lappend unconstrained $name
  } else {
    incr bounded
  }
}
foreach name $unconstrained {
  puts $report "  $name"
}
verdict "constrained endpoints" [llength $unconstrained] \
  "[llength $unconstrained] unconstrained endpoints of [llength [sta::endpoints]], $bounded bounded by delay limits alone"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
lassign $plan_keepout keepout_left keepout_bottom keepout_right keepout_top
set grid [[[$block getDb] getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend illegal "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name stands [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {[$box xMin] < round($keepout_right * $dbu) && [$box yMin] < round($keepout_top * $dbu)} {
    lappend illegal "$name enters the keep-out"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] first left bottom right top
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] second other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
foreach line $illegal {
  puts $report "  $line"
}
if {[llength $macros] == 0} {
  lappend illegal "no macro found"
}
verdict "macros legal" [llength $illegal] "[llength $macros] macros, [llength $illegal] faults"

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts $report "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
verdict "supply pins connected" $open_pins "$open_pins supply pins off their net"

foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -error_file $::env(STAGE_DIR)/$net.grid.rpt} message]
  verdict "$net grid connected" $broken [expr {$broken ? $message : "every shape and pin reached"}]
}

close $report
if {$failures} {
  error "checks: $failures of the placement checks failed, see $::env(STAGE_DIR)/checks.rpt"
}
set passed [open $::env(STAGE_DIR)/checks.pass w]
puts $passed "every placement check passed"
close $passed
