# ------------------------------------------------------------------------------
# handoff_delays.tcl
# The timer's early delays held on the input interface arcs of a timing model
# ------------------------------------------------------------------------------

# The model writer computes cell delays of its own, which can differ from the
# timer's: at SS its falling delay of one OA211x2 arc of the 1.25 GHz grade
# is 14 ps shorter (run r76). Each combinational arc of an input's cone, from
# the cells behind the first one up to the registers, is therefore given the
# timer's own early delay before the model is written. The late delays, the
# first cell of each input, the clock network and the output cones stay with
# the model writer, so that the model keeps its dependence on the input slew,
# the clock slew and the output load.

# Pins of the clock network: every pin reached through combinational arcs from
# a clock's source, up to the register clock pins.
proc clock_network_pins {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources $source
    }
  }
  set pins {}
  set front {}
  foreach source $sources {
    foreach net [get_nets -quiet -of_objects $source] {
      lappend front {*}[get_pins -quiet -of_objects $net -filter "direction==input"]
    }
    dict set pins [get_full_name $source] 1
  }
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set name [get_full_name $pin]
      if {[dict exists $pins $name]} continue
      dict set pins $name 1
      foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] ne "combinational"} continue
        set to [$edge to_pin]
        dict set pins [get_full_name $to] 1
        foreach net [get_nets -quiet -of_objects $to] {
          lappend next {*}[get_pins -quiet -of_objects $net -filter "direction==input"]
        }
      }
    }
    set front $next
  }
  return $pins
}

# Pins of the output cones: every pin from which an output port is reached
# through combinational arcs, back to the register outputs.
proc output_cone_pins {} {
  set pins {}
  set front {}
  foreach port [all_outputs] {
    dict set pins [get_full_name $port] 1
    foreach net [get_nets -quiet -of_objects $port] {
      lappend front {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set name [get_full_name $pin]
      if {[dict exists $pins $name]} continue
      dict set pins $name 1
      foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] ne "combinational"} continue
        set from [$edge from_pin]
        dict set pins [get_full_name $from] 1
        foreach net [get_nets -quiet -of_objects $from] {
          lappend next {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
        }
      }
    }
    set front $next
  }
  return $pins
}

# One entry an arc, from pin, to pin, early rise and early fall delay in the
# timer's unit, the smallest of the arc's conditional edges as the timer takes
# it. Arcs of the cells that an input drives are left out, and so are arcs
# into or out of the clock network and arcs into an output cone. Arcs that
# constants disable carry nothing and are not followed.
proc input_interface_arcs {clock_pins output_pins} {
  set arcs {}
  set seen {}
  set front {}
  foreach port [all_inputs -no_clocks] {
    if {[dict exists $clock_pins [get_full_name $port]]} continue
    foreach net [get_nets -quiet -of_objects $port] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend front [list $pin 1]
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item pin first
      set name [get_full_name $pin]
      if {[dict exists $seen $name] || [dict exists $clock_pins $name]} continue
      dict set seen $name 1
      set ends {}
      foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] ne "combinational"} continue
        set to [$edge to_pin]
        set key [get_full_name $to]
        if {[dict exists $clock_pins $key] || [dict exists $output_pins $key] || [$edge is_disabled_constant]} continue
        dict set ends $key pin $to
        foreach side {rise fall} {
          set delay [get_property $edge delay_min_$side]
          if {![string is double -strict $delay] || abs($delay) >= 1e20} continue
          if {![dict exists $ends $key $side] || $delay < [dict get $ends $key $side]} {
            dict set ends $key $side $delay
          }
        }
      }
      dict for {key end} $ends {
        set to [dict get $end pin]
        if {!$first && [dict exists $end rise] && [dict exists $end fall]} {
          lappend arcs [list $pin $to [dict get $end rise] [dict get $end fall]]
        }
        foreach net [get_nets -quiet -of_objects $to] {
          foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            lappend next [list $load 0]
          }
        }
      }
    }
    set front $next
  }
  return $arcs
}

# Hold each arc's early delays, and say how many arcs were held.
proc hold_input_interface_delays {} {
  set arcs [input_interface_arcs [clock_network_pins] [output_cone_pins]]
  if {![llength $arcs]} {
    error "hold_input_interface_delays: no interface arc found"
  }
  foreach arc $arcs {
    lassign $arc from to rise fall
    set_assigned_delay -cell -min -rise -from $from -to $to $rise
    set_assigned_delay -cell -min -fall -from $from -to $to $fall
  }
  puts "handoff: early delays held on [llength $arcs] input interface arcs"
  return [llength $arcs]
}
