# ------------------------------------------------------------------------------
# check_handoff_report.tcl
# Report lines shared by the hand-off read-backs
# ------------------------------------------------------------------------------

set report   [open $::env(HANDOFF_REPORT) w]
set failures 0

proc say {line} {
  puts $::report $line
  puts $line
}

proc verdict {ok item detail {examples {}}} {
  if {!$ok} {
    incr ::failures
  }
  say [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  foreach example [lrange $examples 0 9] {
    say "     $example"
  }
}

proc finish {name} {
  if {$::failures} {
    say "FAIL $name: $::failures failures"
    close $::report
    error "$name: $::failures failures"
  }
  say "PASS $name"
  close $::report
}
