# ------------------------------------------------------------------------------
# check_handoff_lib.tcl
# Timing model as one cell against the flat block
# ------------------------------------------------------------------------------

source scripts/check_handoff_report.tcl
source flow/handoff_reports.tcl

set design    $::env(DESIGN)
set tolerance $::env(HANDOFF_LIB_TOLERANCE)
say "lib: $::env(HANDOFF_LIB) in a wrapper of $::env(HANDOFF_NETLIST), against $::env(HANDOFF_FIGURES)"

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

# Ports of the hand-off netlist, each wired straight to the block.
set channel [open $::env(HANDOFF_NETLIST)]
set text [read $channel]
close $channel
if {![regexp "module $design \\((\[^)\]*)\\);" $text -> names]} {
  error "check_handoff_lib: no module $design in $::env(HANDOFF_NETLIST)"
}
set names [lmap name [split $names ,] { string trim $name }]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\S+;} $text]
set wrapper $::env(STAGE_DIR)/wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $channel "  [string trim $declaration]"
}
puts $channel "  $design u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel

read_lef $::env(TECH_LEF)
puts "handoff: reading $::env(HANDOFF_LEF) and $::env(HANDOFF_LIB)"
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog $wrapper
link_design ${design}_wrapper
puts "handoff: read"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clocks, derates, port budgets and loads of the flat constraints. Reference
# pins lie inside the block and are dropped, which moves arrivals but not the
# figures compared below.
set kept {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_timing_derate
          set_input_delay set_output_delay set_load}
set channel [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set applied 0
set left 0
set delayed {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set command [lindex [regexp -inline {^\S+} $line] 0]
  if {$command ni $kept || ($command eq "set_timing_derate" && [string first {[} $line] >= 0)} {
    incr left
    continue
  }
  regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  if {$command eq "set_input_delay" && [regexp {\[get_ports \{([^\}]*)\}\]$} $line -> port]} {
    dict set delayed $port 1
  }
  uplevel #0 $line
  incr applied
}
say "     $applied constraint lines applied, $left on inner objects or exceptions left out"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc read_figures {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel
  if {[lindex $lines 0] ne "port,direction,figure,rise,fall"} {
    error "check_handoff_lib: $file does not start with the figures' header"
  }
  set figures {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      error "check_handoff_lib: unexpected line '$line' in $file"
    }
    lassign $fields port direction figure rise fall
    dict set figures [list $port $figure] [list $direction $rise $fall]
  }
  return $figures
}

port_figures $::env(STAGE_DIR)/model.csv
set model [read_figures $::env(STAGE_DIR)/model.csv]
set flat [read_figures $::env(HANDOFF_FIGURES)]
set credit [read_figures $::env(HANDOFF_FIGURES).credit]

# Inputs without an input delay (clocks, and pins bounded only by
# set_max_delay) have no check that a Liberty arc could hold. A model tighter
# than the flat block fails like a looser one, also at a port where an
# exception starts, because a chip cannot take views that fail where the block
# passes.
set compared 0
set untimed 0
set skipped {}
set differences {}
set worst 0.0
foreach key [lsort [dict keys $flat]] {
  lassign $key port figure
  lassign [dict get $flat $key] direction
  if {$direction eq "input" && ![dict exists $delayed $port]} {
    dict set skipped $port 1
    continue
  }
  if {![dict exists $model $key]} {
    lappend differences "$port $figure: missing in the model's wrapper"
    continue
  }
  foreach edge {rise fall} expected [lrange [dict get $flat $key] 1 2] found [lrange [dict get $model $key] 1 2] {
    if {$expected eq "INF" && $found eq "INF"} {
      incr untimed
      continue
    }
    incr compared
    if {"INF" in [list $expected $found]} {
      lappend differences "$port $figure $edge: flat $expected, model $found"
      continue
    }
    set difference [expr {$found - $expected}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > $tolerance} {
      set tighter [expr {$figure in {latest early} ? $difference < 0 : $difference > 0}]
      lappend differences [format "%s %s %s: flat %.1f, model %.1f ps, %s" $port $figure $edge $expected $found \
        [expr {$tighter ? "tighter" : "looser"}]]
    }
  }
}
verdict [expr {$compared > 0 && ![llength $differences]}] "ports" \
  [format "%d figures within %s ps, largest difference %+.1f ps; %d with no path in either" \
    $compared $tolerance $worst $untimed] $differences
say "     not compared, no input delay: [join [dict keys $skipped]]"

# The credit for shared clock paths that the model gives up
set given_up 0.0
set where ""
dict for {key values} $credit {
  lassign $key port figure
  if {$figure ni {latest earliest} || ![dict exists $delayed $port]} continue
  foreach with [lrange $values 1 2] without [lrange [dict get $flat $key] 1 2] {
    if {"INF" in [list $with $without]} continue
    set lost [expr {$figure eq "latest" ? $with - $without : $without - $with}]
    if {$lost > $given_up} {
      set given_up $lost
      set where "$port $figure"
    }
  }
}
say [format "     reconvergence credit given up by the model: up to %.1f ps%s" $given_up \
  [expr {$where eq "" ? "" : ", at $where"}]]

finish "lib $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)"
