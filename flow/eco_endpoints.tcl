# ------------------------------------------------------------------------------
# eco_endpoints.tcl
# Endpoints that a functional ECO touched, and their slack by scene
# ------------------------------------------------------------------------------

# The ECO stage writes the nets that it touched (every net of a new cell and
# every net that lost a pin) and the nets that the router gave other wires,
# one name a line. The touched endpoints are the
# register data pins and output ports reached from the nets that new cells
# drive, through gates only; every data pin on a touched net; and every data
# pin of a register whose clock net was touched, since an added sink delays
# its leaf.

proc eco_read_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

proc eco_is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

proc eco_data_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK}} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

proc eco_touched_endpoints {block net_names new_cells} {
  set endpoints {}
  set seen {}
  set queue {}
  foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_endpoints: no new cell $name"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_endpoints: no touched net $name"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![eco_is_register $inst]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        foreach pin [eco_data_pins $inst] { dict set endpoints $pin 1 }
      } else {
        dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  # Forward through gates from the new cells' outputs
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set endpoints [$bterm getName] 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[eco_is_register $inst]} {
        dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [lsort [dict keys $endpoints]]
}

proc eco_endpoint_objects {names} {
  set objects {}
  foreach name $names {
    if {[string first / $name] >= 0} {
      set found [get_pins -quiet [string map {\\ {}} $name]]
    } else {
      set found [get_ports -quiet $name]
    }
    if {![llength $found]} {
      error "eco_endpoints: endpoint $name not found by the timer"
    }
    lappend objects {*}$found
  }
  return $objects
}

# Worst setup and hold at the endpoints, in ps, for each scene, into a file
# (appended) and the log. Returns the worst hold over all scenes.
proc eco_report_endpoint_slack {file stage objects} {
  set channel [open $file a]
  puts $channel "$stage: [llength $objects] touched endpoints"
  puts $channel [format "  %-18s %10s %10s  %s" scene "setup" "hold" "worst hold endpoint"]
  set worst_hold ""
  foreach scene [sta::scenes] {
    set figures {}
    set where ""
    foreach side {max min} {
      set worst ""
      foreach path_end [sta::find_timing_paths -to $objects -path_delay $side -scenes [$scene name] \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          if {$side eq "min"} { set where [get_full_name [$path_end pin]] }
        }
      }
      if {$worst eq ""} {
        error "eco_endpoints: no timed $side path to the touched endpoints in [$scene name]"
      }
      lappend figures $worst
    }
    lassign $figures setup hold
    puts $channel [format "  %-18s %10.1f %10.1f  %s" [$scene name] $setup $hold $where]
    puts [format "touched: %-10s %-18s setup %8.1f ps, hold %8.1f ps at %s" $stage [$scene name] $setup $hold $where]
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
  }
  close $channel
  return $worst_hold
}

# Setup slack, worst over the scenes, at each named pin, one line each. The
# timer's properties are in the libraries' unit, ps.
proc eco_report_pin_setup {file stage pins} {
  set channel [open $file a]
  puts $channel "$stage"
  foreach pin $pins {
    set object [get_pins -quiet [string map {\\ {}} $pin]]
    if {![llength $object]} {
      error "eco_endpoints: pin $pin not found by the timer"
    }
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack]} {
      error "eco_endpoints: pin $pin has no setup slack"
    }
    puts $channel [format "  %-48s %8.1f ps" $pin $slack]
  }
  close $channel
}
