# ------------------------------------------------------------------------------
# timing_reports.tcl
# Setup and hold reports, one mode and corner
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
source flow/handoff_reports.tcl

set mode $::env(HANDOFF_MODE)
puts "handoff: reading $::env(SDC_DIR)/$mode.sdc"
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "handoff: read"
set_propagated_clock [all_clocks]

set label  ${mode}_$corner
set file   $::env(TIMING_REPORT_DIR)/$label.rpt
set report [open $file w]

proc shown {value} {
  if {[number_or_inf $value] eq "INF"} {
    return -
  }
  format %.1f $value
}

proc title {text} {
  puts $::report ""
  puts $::report [string repeat - 80]
  puts $::report $text
  puts $::report [string repeat - 80]
}

puts $report "Timing of $::env(DESIGN), mode $mode, corner $corner"
puts $report "Layout     $::env(HANDOFF_DESIGN)"
puts $report "Parasitics $::env(HANDOFF_SPEF)"
puts $report "Libraries  [join [lmap library $libraries { file tail $library }] {, }]"
puts $report "Times in ps, clocks propagated, derates of the constraints."

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------

title "Slack by path group"
puts $report [format "%-6s %-14s %10s %12s %9s %8s  %s" side group worst total endpoints failing "worst path"]
set summary {}
foreach side {max min} name {setup hold} {
  dict set summary ${name}_total 0.0
  dict for {group entry} [group_slacks $side] {
    dict with entry {
      puts $report [format "%-6s %-14s %10.1f %12.1f %9d %8d  %s -> %s" \
        $name $group $worst $total $endpoints $failing $from $to]
      if {![dict exists $summary $name] || $worst < [lindex [dict get $summary $name] 0]} {
        dict set summary $name [list $worst $from $to]
      }
      dict set summary ${name}_total [expr {[dict get $summary ${name}_total] + $total}]
    }
  }
}
close $report

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set paths $::env(TIMING_PATHS)
foreach side {max min} name {setup hold} {
  set report [open $file a]
  title "Worst $name paths of each group ($paths), clocks expanded"
  close $report
  report_checks -path_delay $side -group_path_count $paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The budgets as the timer holds them: each external delay with its clock and
# reference pin, the reference's arrival as the check uses it (late for input
# max and output min), and the time that results at the ports, an arrival at
# inputs and a required time at outputs.
set held $::env(STAGE_DIR)/held.sdc
write_sdc $held
set channel [open $held]
set lines [split [read $channel] "\n"]
close $channel
set budgets {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max)(?: -add_delay)?(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
        $line -> kind delay clock side reference port]} {
    error "timing_reports: unexpected budget line '$line'"
  }
  dict lappend budgets [list $kind $side $clock $delay $reference] $port
}

set report [open $file a]
title "Port budgets as applied"
puts $report [format "%-6s %-4s %-12s %8s %11s %21s  %-5s %s" kind side clock delay "ref arrival" "at ports" ports ""]
dict for {key ports} $budgets {
  lassign $key kind side clock delay reference
  set arrival -
  if {$reference ne ""} {
    set edge [expr {($kind eq "input") == ($side eq "max") ? "max" : "min"}]
    set arrival [shown [get_property [get_pins $reference] arrival_${edge}_rise]]
  }
  set property [expr {$kind eq "input" ? "arrival_$side" : "required_$side"}]
  set times [lmap port $ports {
    set value [number_or_inf [get_property [get_ports $port] $property]]
    if {$value eq "INF"} continue
    set value
  }]
  set range [expr {[llength $times] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] : "-"}]
  set buses [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {[*]} }]]
  puts $report [format "%-6s %-4s %-12s %8.1f %11s %21s  %-5d %s" $kind $side $clock $delay \
    $arrival $range [llength $ports] [join $buses]]
  if {$reference ne ""} {
    puts $report "       reference $reference"
  }
}

puts $report ""
puts $report [format "%-22s %-6s %-12s %10s %10s %10s %10s" port dir domain "late" "early" setup hold]
foreach port [lsort -command compare_names [concat [all_inputs] [all_outputs]]] {
  set direction [get_property $port direction]
  set domains [join [lmap clock [get_property $port clock_domains] { get_name $clock }] ,]
  set figures {}
  foreach property [expr {$direction eq "input" ? {arrival_max arrival_min} : {required_max required_min}}] {
    lappend figures [number_or_inf [get_property $port $property]]
  }
  foreach property {slack_max slack_min} {
    lappend figures [number_or_inf [get_property $port $property]]
  }
  puts $report [format "%-22s %-6s %-12s %10s %10s %10s %10s" [get_full_name $port] $direction \
    [expr {$domains eq "" ? "-" : $domains}] {*}[lmap value $figures { shown $value }]]
}
puts $report "Inputs show the arrival at the pin, outputs the time required there."

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

set names [unconstrained_endpoints $::env(STAGE_DIR)/unconstrained.txt]
title "Unconstrained endpoints: [llength $names]"
foreach name $names {
  puts $report "  $name"
}
close $report

# ------------------------------------------------------------------------------
# Named paths
# ------------------------------------------------------------------------------

# A level may name paths to follow from one layout to the next, each as a
# label, its mode and the ends: ports or pins, or '*' for any. An
# optional fifth field 'min' follows hold instead of setup. Each one's worst
# slack over the path groups is reported and kept for comparison.
if {[info exists ::env(TIMING_NAMED_PATHS)] && $::env(TIMING_NAMED_PATHS) ne ""} {
  set channel [open $::env(TIMING_NAMED_PATHS)]
  set named [split [read $channel] "\n"]
  close $channel
  set report [open $file a]
  title "Named paths"
  close $report
  set csv [open $::env(TIMING_REPORT_DIR)/$label.named.csv w]
  foreach line $named {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name path_mode from to delay
    if {$path_mode ne $mode} continue
    if {$delay eq ""} {
      set delay max
    } elseif {$delay ni {max min}} {
      error "timing_reports: named path $name has delay '$delay', not max or min"
    }
    set ends {}
    if {$from ne "*"} {
      set from_objects [concat [get_ports -quiet $from] [get_pins -quiet $from]]
      if {![llength $from_objects]} {
        error "timing_reports: named path $name matches nothing"
      }
      lappend ends -from $from_objects
    }
    if {$to ne "*"} {
      set to_objects [concat [get_ports -quiet $to] [get_pins -quiet $to]]
      if {![llength $to_objects]} {
        error "timing_reports: named path $name matches nothing"
      }
      lappend ends -to $to_objects
    }
    set path_end ""
    foreach candidate [sta::find_timing_paths {*}$ends -path_delay $delay \
                         -group_path_count 1 -endpoint_path_count 1] {
      if {$path_end eq "" || [$candidate slack] < [$path_end slack]} {
        set path_end $candidate
      }
    }
    if {$path_end eq ""} {
      error "timing_reports: named path $name has no timed path"
    }
    set slack [in_ps [$path_end slack]]
    set report [open $file a]
    puts $report [format "%-24s %10.1f  %s -> %s" $name $slack [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    close $report
    report_checks {*}$ends -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $file
    puts $csv [join [list $name $mode $corner [format %.1f $slack] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]] ,]
  }
  close $csv
}

# ------------------------------------------------------------------------------
# Summary line
# ------------------------------------------------------------------------------

set channel [open $::env(TIMING_REPORT_DIR)/$label.csv w]
lassign [dict get $summary setup] setup setup_from setup_to
lassign [dict get $summary hold] hold hold_from hold_to
puts $channel [join [list $mode $corner [format %.1f $setup] [format %.1f [dict get $summary setup_total]] \
  [format %.1f $hold] [format %.1f [dict get $summary hold_total]] [llength $names] \
  $setup_from $setup_to $hold_from $hold_to] ,]
close $channel
puts [format "timing: %-10s %-2s setup %7.1f ps (TNS %.1f), hold %6.1f ps (TNS %.1f), %d unconstrained endpoints" \
  $mode $corner $setup [dict get $summary setup_total] $hold [dict get $summary hold_total] [llength $names]]
