# ------------------------------------------------------------------------------
# handoff_reports.tcl
# Slack by path group, port figures, unconstrained endpoints
# ------------------------------------------------------------------------------

# The timer's own unit is the second, the constraints' the picosecond.
proc in_ps {seconds} {
  expr {$seconds * 1e12}
}

# Unreached times come back as INF or as a huge number.
proc number_or_inf {value} {
  if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value] || abs($value) >= 1e20} {
    return INF
  }
  return $value
}

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------

# One entry a path group for setup (max) or hold (min): worst slack, total
# negative slack, endpoints, failing endpoints, and the worst path's ends.
proc group_slacks {side} {
  set groups {}
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
    set group [$path_end path_group_name]
    set slack [in_ps [$path_end slack]]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create worst "" total 0.0 endpoints 0 failing 0 from "" to ""]
    }
    set entry [dict get $groups $group]
    dict incr entry endpoints
    if {$slack < 0} {
      dict set entry total [expr {[dict get $entry total] + $slack}]
      dict incr entry failing
    }
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry from [get_full_name [$path_end startpoint]]
      dict set entry to [get_full_name [$path_end pin]]
    }
    dict set groups $group $entry
  }
  return $groups
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# The timer's own count and list. Any line that does not fit the expected
# form is an error, never a count of zero.
proc unconstrained_endpoints {scratch} {
  check_setup -verbose -unconstrained_endpoints > $scratch
  set channel [open $scratch]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel
  if {![llength $lines] || [lindex $lines 0] eq ""} {
    return {}
  }
  if {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
    error "unconstrained_endpoints: unexpected line '[lindex $lines 0]'"
  }
  set names [lmap line [lrange $lines 1 end] { string trim $line }]
  if {[llength $names] != $count} {
    error "unconstrained_endpoints: $count counted, [llength $names] listed"
  }
  return $names
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# Times that a timing model must reproduce, in ps from the clock edge at its
# port. An input gets the latest and earliest arrival that meet its setup and
# hold checks, an output its late and early arrival. Rise and fall apart.
proc port_figures {file} {
  set channel [open $file w]
  puts $channel "port,direction,figure,rise,fall"
  foreach port [lsort -command compare_names [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set latest {}
      set earliest {}
      foreach edge {rise fall} {
        lappend latest [offset [get_property $port arrival_max_$edge] [get_property $port slack_max_$edge] 1]
        lappend earliest [offset [get_property $port arrival_min_$edge] [get_property $port slack_min_$edge] -1]
      }
      puts $channel [join [concat $name input latest $latest] ,]
      puts $channel [join [concat $name input earliest $earliest] ,]
    } else {
      foreach {figure side} {late max early min} {
        set values [lmap edge {rise fall} { offset [get_property $port arrival_${side}_$edge] 0 1 }]
        puts $channel [join [concat $name $direction $figure $values] ,]
      }
    }
  }
  close $channel
}

# A time moved by a slack, INF if either is unreached
proc offset {time shift sign} {
  set time [number_or_inf $time]
  set shift [number_or_inf $shift]
  if {$time eq "INF" || $shift eq "INF"} {
    return INF
  }
  format %.3f [expr {$time + $sign * $shift}]
}

proc compare_names {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}
