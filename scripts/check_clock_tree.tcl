# ------------------------------------------------------------------------------
# check_clock_tree.tcl
# Insertion delay and skew per clock domain
# ------------------------------------------------------------------------------

source scripts/check_load.tcl

# The limits are tree figures, so derates stay out and every clock propagates.
unset_timing_derate
set_propagated_clock [all_clocks]

set block    [ord::get_db_block]
set mode     [file rootname [file tail $::env(CHECK_SDC)]]
set label    "${mode}_$::env(CHECK_CORNER)"
set report   [open $::env(STAGE_DIR)/clock_tree_$label.rpt w]
set failures 0

proc say {line} {
  puts $::report $line
  puts $line
}

proc verdict {ok name detail} {
  if {!$ok} {
    incr ::failures
  }
  say [format "%-4s %-13s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $::label $name $detail]
}

say "clock tree: $::env(CHECK_DEF), mode $mode, corner $::env(CHECK_CORNER), parasitics $::env(CHECK_PARASITICS), no derates"

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# From a domain root the walk passes buffers, inverters and clock gates, and
# stops at flop and macro clock pins. Every other load is listed.
set macro_clock_pins $::env(MACRO_CLOCK_PINS)

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc walk {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock] && $pin in $::macro_clock_pins} {
      lappend ::leaves [list $iterm $depth]
    } elseif {[regexp {^ICG} [$master getName]] && $pin eq "CLK"} {
      incr ::repeaters
      walk [[output_of $inst] getNet] [expr {$depth + 1}]
    } elseif {$pin eq "CLK"} {
      lappend ::leaves [list $iterm $depth]
    } elseif {[input_count $inst] == 1 && [output_of $inst] ne "NULL" && [[output_of $inst] getNet] ne "NULL"} {
      incr ::repeaters
      walk [[output_of $inst] getNet] [expr {$depth + 1}]
    } else {
      lappend ::others "[$inst getName]/$pin"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ::ports [$bterm getName]
  }
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set skew_limit $::env(CHECK_SKEW_LIMIT)
set reached {}
foreach entry $::env(CHECK_CLOCK_DOMAINS) {
  lassign [split $entry :] domain root insertion_limit
  say ""
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    verdict 0 "$domain root" "no instance $root"
    continue
  }
  set root_pin [output_of $inst]
  set clocks [lmap clock [get_property [get_pins $root/[[$root_pin getMTerm] getName]] clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    verdict 0 "$domain clock" "[llength $clocks] clocks at $root ([join $clocks])"
    continue
  }
  set clock  [lindex $clocks 0]
  set source [get_property [get_property [get_clocks $clock] sources] full_name]
  set start  [arrival [get_ports $source] arrival_max_rise]
  if {$start eq ""} {
    set start 0.0
  }

  set leaves    {}
  set repeaters 0
  set others    {}
  set ports     {}
  walk [$root_pin getNet] 0

  set macros  0
  set latest  ""
  set earliest ""
  set missing {}
  set depths  {}
  foreach leaf $leaves {
    lassign $leaf iterm depth
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend reached $name
    lappend depths $depth
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
    set pin  [get_pins $name]
    set late [arrival $pin arrival_max_rise]
    set early [arrival $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      lappend missing $name
      continue
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
  }

  set flops [expr {[llength $leaves] - $macros}]
  set levels [expr {[llength $depths] ? "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]" : "none"}]
  say "$domain: root $root, clock $clock from port $source"
  say "  $flops flop and $macros macro clock pins, $repeaters buffers, inverters and gates, leaf depth $levels"
  if {[llength $ports]} {
    say "  ports on the tree: [join [lsort -unique $ports]]"
  }
  foreach name [lrange $others 0 9] {
    say "  other load $name"
  }
  foreach name [lrange $missing 0 9] {
    say "  no arrival at $name"
  }

  verdict [expr {[llength $leaves] > 0}] "$domain leaves" "[llength $leaves] clock pins"
  verdict [expr {[llength $missing] == 0}] "$domain arrivals" "[llength $missing] clock pins without an arrival"
  if {$latest eq ""} continue

  set insertion [expr {[lindex $latest 0] - $start}]
  set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  verdict [expr {$insertion <= $insertion_limit}] "$domain insertion" \
    [format "%7.1f ps, limit %s, at %s" $insertion $insertion_limit [lindex $latest 1]]
  verdict [expr {$skew <= $skew_limit}] "$domain skew" \
    [format "%7.1f ps, limit %s, earliest %s" $skew $skew_limit [lindex $earliest 1]]
}

# ------------------------------------------------------------------------------
# Clock pins outside the domains
# ------------------------------------------------------------------------------

# Flops clocked straight from a port, such as the select synchronizers, have
# no tree of their own. They are listed so that nothing drops out unseen.
set inside [dict create]
foreach name $reached {
  dict set inside $name 1
}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {!([$master isBlock] && $pin in $macro_clock_pins) && !($pin eq "CLK" && ![regexp {^ICG} [$master getName]])} continue
    set name "[$inst getName]/$pin"
    if {![dict exists $inside $name]} {
      lappend outside $name
    }
  }
}
say ""
say "[llength $outside] clock pins outside the domains"
foreach name [lrange $outside 0 19] {
  say "  $name"
}

close $report
if {$failures} {
  error "check_clock_tree: $failures failures in $label"
}
