# ------------------------------------------------------------------------------
# check_handoff_sdc.tcl
# Flat mode constraints read back on the hand-off netlist
# ------------------------------------------------------------------------------

source scripts/check_handoff_report.tcl
source flow/handoff_load.tcl
source flow/handoff_reports.tcl

set sdc $::env(HANDOFF_SDC)
say "sdc: $sdc on $::env(HANDOFF_DESIGN), $::env(HANDOFF_CORNER)"

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# Every command must be a constraint. A source, a variable or a procedure would
# need files or code that the reader does not have.
set allowed {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_input_delay
  set_output_delay set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_port_fanout_number set_case_analysis set_logic_zero set_logic_one set_false_path set_max_delay
  set_min_delay set_multicycle_path group_path set_disable_timing set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow set_data_check
  set_clock_gating_check set_ideal_network set_ideal_latency set_ideal_transition set_operating_conditions
  set_wire_load_model set_wire_load_mode set_resistance
}
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set counts {}
set foreign {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set command [lindex [regexp -inline {^\S+} $line] 0]
  dict incr counts $command
  if {$command ni $allowed} {
    lappend foreign $line
  }
}
verdict [expr {![llength $foreign]}] "commands" \
  "[tcl::mathop::+ {*}[dict values $counts]] commands of [dict size $counts] kinds, [llength $foreign] not constraints" $foreign

puts "handoff: reading $sdc"
read_sdc $sdc
puts "handoff: read"

# ------------------------------------------------------------------------------
# Timing against the mode's own constraints
# ------------------------------------------------------------------------------

# The writer timed the same layout with the mode's sources. Equal figures show
# that nothing was lost in the flat form.
set tolerance 0.01
set expected {}
set channel [open $::env(HANDOFF_SDC_FIGURES)]
foreach line [split [string trimright [read $channel]] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "unconstrained" && [llength $fields] == 2} {
    dict set expected unconstrained [lindex $fields 1]
  } elseif {[llength $fields] == 5} {
    dict set expected [lrange $fields 0 1] [lrange $fields 2 4]
  } else {
    error "check_handoff_sdc: unexpected line '$line' in $::env(HANDOFF_SDC_FIGURES)"
  }
}
close $channel

set measured {}
foreach side {max min} {
  dict for {group entry} [group_slacks $side] {
    dict set measured [list $side $group] [list [format %.3f [dict get $entry worst]] \
      [format %.3f [dict get $entry total]] [dict get $entry endpoints]]
  }
}
set differences {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
  if {$key eq "unconstrained"} continue
  if {![dict exists $expected $key] || ![dict exists $measured $key]} {
    lappend differences "[join $key]: only in [expr {[dict exists $expected $key] ? "the mode's sources" : "the flat file"}]"
    continue
  }
  lassign [dict get $expected $key] worst total endpoints
  lassign [dict get $measured $key] flat_worst flat_total flat_endpoints
  if {abs($worst - $flat_worst) > $tolerance || abs($total - $flat_total) > $tolerance || $endpoints != $flat_endpoints} {
    lappend differences "[join $key]: worst $worst, total $total, $endpoints endpoints from the sources;\
      $flat_worst, $flat_total, $flat_endpoints from the flat file"
  }
}
verdict [expr {[dict size $measured] > 0 && ![llength $differences]}] "slack" \
  "[dict size $measured] path groups and sides, worst and total slack within $tolerance ps of the mode's sources" $differences

set unconstrained [llength [unconstrained_endpoints $::env(STAGE_DIR)/unconstrained.txt]]
verdict [expr {[dict exists $expected unconstrained] && $unconstrained == [dict get $expected unconstrained]}] \
  "unconstrained" "$unconstrained unconstrained endpoints, [dict get $expected unconstrained] with the mode's sources"

finish "sdc $::env(HANDOFF_MODE)"
