# ------------------------------------------------------------------------------
# handoff_bounds.tcl
# Port bounds of set_max_delay carried as model setup arcs
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Bounded ends
# ------------------------------------------------------------------------------

# The set_max_delay ends of each input that has an input delay, with the
# port's launch clock and the checks at the ends. Each end must be a check
# that only this port reaches, with no hold check left by the flat
# constraints, because its check is cut from the model whole.
proc bounded_ends {} {
  set found {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -path_group [list {path delay}] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} continue
    set start [get_property $path_end startpoint]
    set port [get_ports -quiet [get_full_name $start]]
    set launch [get_property $path_end startpoint_clock]
    if {$port eq "" || $launch eq ""} continue
    set name [get_full_name $port]
    set end [get_property $path_end endpoint]
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if {$clock_pin eq ""} {
      error "bounded_ends: [get_full_name $end] from $name has no check that an arc could hold"
    }
    set starts [lmap start [get_fanin -to $end -startpoints_only] { get_full_name $start }]
    set others [lsearch -all -inline -not -exact $starts $name]
    if {[llength $others]} {
      error "bounded_ends: [get_full_name $end] is reached from $name and from [join $others {, }]"
    }
    if {[llength [find_timing_paths -from $port -to $end -path_delay min]]} {
      error "bounded_ends: [get_full_name $end] from $name keeps a hold check"
    }
    set entry [dict create launch [get_name $launch]]
    if {[dict exists $found $name]} {
      set entry [dict get $found $name]
    }
    dict lappend entry ends [get_full_name $end]
    dict lappend entry checks [list [get_full_name [get_cells -of_objects $end]] \
      [get_property $clock_pin name] [get_property $end name]]
    dict set found $name $entry
  }
  return $found
}

# The checks at the bounded ends, cut (or restored) while the model is written
proc cut_bounded_checks {bounds command} {
  dict for {name entry} $bounds {
    foreach check [dict get $entry checks] {
      lassign $check cell from to
      $command -from $from -to $to [get_cells $cell]
    }
  }
}

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

# Latest arrival at the port, in ps, that meets the bounds alone
proc bounded_latest {name ends edge} {
  set port [get_ports $name]
  set path_end [lindex [find_timing_paths -${edge}_from $port -to [get_pins $ends] -path_delay max] 0]
  if {$path_end eq ""} {
    error "bounded_latest: no $edge path from $name to its bounded ends"
  }
  expr {[get_property $port arrival_max_$edge] + [get_property $path_end slack]}
}

# Next rising edge of the launch clock less its setup uncertainty, in ps, as
# a check at a clock pin without latency sees it. Taken from the port's worst
# plain check on that edge, so that the arc is counted as the model's own are.
proc launch_edge {name launch} {
  set clock [get_clocks $launch]
  set period [sta::Clock_period $clock]
  set rise [lindex [sta::Clock_waveform $clock] 0]
  foreach path_end [find_timing_paths -from [get_ports $name] -to $clock -path_delay max \
                      -group_path_count 100 -endpoint_path_count 1] {
    set phase [expr {fmod([$path_end target_clk_time] - $rise, $period) / $period}]
    if {[$path_end is_check] && ![$path_end is_path_delay] && min($phase, 1 - $phase) < 1e-6} {
      return [expr {[get_property $path_end required] + [in_ps [$path_end margin]] \
                      - [in_ps [$path_end target_clk_delay]]}]
    }
  }
  error "launch_edge: $name has no plain check on $launch"
}

# A Liberty cell cannot hold a set_max_delay, so each bound becomes the setup
# arc of its port related to the clock that launches the port: the launch
# clock's next edge less its setup uncertainty, less the flat block's latest
# arrival that meets the bound, for each constrained transition of the table.
# The arc thus holds the bound only for the launch clock's period and setup
# uncertainty of the flat constraints. The old arc stays where it is tighter.
proc carry_bounds {source target bounds} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  dict for {name entry} $bounds {
    set launch [dict get $entry launch]
    set ends [dict get $entry ends]
    set pin_start [string first "pin(\"$name\")" $text]
    if {$pin_start < 0} {
      error "carry_bounds: no pin $name in $source"
    }
    set pin_end [group_end $text $pin_start]
    set arc [arc_range $text $pin_start $pin_end $launch setup_rising]
    if {$arc eq ""} {
      error "carry_bounds: pin $name has no setup arc related to $launch"
    }
    lassign $arc arc_start arc_end
    set block [string range $text $arc_start $arc_end]
    set edge_time [launch_edge $name $launch]
    foreach edge {rise fall} {
      set pattern [string map [list EDGE $edge] {EDGE_constraint\((\w+)\)\s*\{\s*values\(([^)]*)\);}]
      if {![regexp -indices $pattern $block -> template_at values_at]} {
        error "carry_bounds: setup arc of $name related to $launch has no ${edge}_constraint table"
      }
      set template [string range $block {*}$template_at]
      lassign [template_slews $text $template] related_slews constrained_slews
      set limits {}
      foreach slew $constrained_slews {
        set_input_transition $slew [get_ports $name]
        lappend limits [expr {$edge_time - [bounded_latest $name $ends $edge]}]
      }
      set_input_transition 0 [get_ports $name]
      set rows [regexp -all -inline {"[^"]*"} [string range $block {*}$values_at]]
      if {[llength $rows] != [llength $related_slews]} {
        error "carry_bounds: table of $name has [llength $rows] rows for [llength $related_slews] slews"
      }
      set carried {}
      foreach row $rows {
        set values [split [string trim $row \"] ,]
        if {[llength $values] != [llength $limits]} {
          error "carry_bounds: row '$row' of $name does not fit $template"
        }
        lappend carried "\"[join [lmap value $values limit $limits { liberty_number [expr {max($value, $limit)}] }] ,]\""
      }
      set block [string replace $block {*}$values_at [join $carried ",\\\n "]]
      puts [format "handoff: %s setup %s related to %s carries its bound, %s ps" $name $edge $launch \
              [join [lmap limit $limits { format %.1f $limit }] " "]]
    }
    set text [string replace $text $arc_start $arc_end $block]
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Liberty text
# ------------------------------------------------------------------------------

# Index of the brace that closes the group opening at or after start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set at [string first "\{" $text $start]} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $at } }
    }
  }
  error "group_end: group at $start does not close"
}

# {start end} of the timing group in the range with this related pin and type
proc arc_range {text first last related type} {
  set at $first
  while {[set at [string first "timing()" $text $at]] >= 0 && $at < $last} {
    set end [group_end $text $at]
    set group [string range $text $at $end]
    if {[regexp "related_pin\\s*:\\s*\"$related\"\\s*;" $group]
        && [regexp "timing_type\\s*:\\s*$type\\s*;" $group]} {
      return [list $at $end]
    }
    set at $end
  }
  return ""
}

# {related constrained} transitions of a check table's template
proc template_slews {text template} {
  set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{([^\}]*)\}}]
  if {![regexp $pattern $text -> body]} {
    error "template_slews: no template $template"
  }
  if {![regexp {variable_1\s*:\s*related_pin_transition\s*;} $body]
      || ![regexp {variable_2\s*:\s*constrained_pin_transition\s*;} $body]
      || ![regexp {index_1\("([^"]*)"\)} $body -> related]
      || ![regexp {index_2\("([^"]*)"\)} $body -> constrained]} {
    error "template_slews: $template is not a related by constrained transition table"
  }
  list [split $related ,] [split $constrained ,]
}

proc liberty_number {value} {
  set text [format %.2f $value]
  regsub {\.?0+$} $text {} text
  expr {$text eq "-0" ? "0" : $text}
}
