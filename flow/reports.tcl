# ------------------------------------------------------------------------------
# reports.tcl
# Clock, slack, threshold and scan enable reports
# ------------------------------------------------------------------------------

# Sinks of a domain are found by walking its tree from the root cell through
# buffers and inverters: register clock pins, macro clock pins and output
# ports. Latency is the mean of the early and late arrival of the rising edge,
# from the clock port, and skew is its spread over registers and macros.
proc tree_sinks {root_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $root_name]
  if {$inst eq "NULL"} {
    error "tree_sinks: no clock root $root_name"
  }
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks [list [expr {[$master isBlock] ? "macro" : "register"}] \
            "[$load getName]/[[$iterm getMTerm] getName]"]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
      }
    }
    set nets $next
  }
  return $sinks
}

proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      lappend found [list $clock [expr {($early + $late) / 2.0}] $late]
    }
  }
  return $found
}

# One line a domain, clock and scene. Returns the worst skew and insertion.
proc report_clock_trees {file scenes} {
  set channel [open $file w]
  puts $channel [format "%-6s %-12s %-20s %7s %7s %9s %9s %9s %9s %7s" \
    domain clock scene registers macros "reg min" "reg max" "macro min" "macro max" skew]
  set worst {}
  foreach pair $::env(SCAN_DOMAINS) {
    lassign [split $pair :] domain root
    set sinks [tree_sinks $root]
    foreach scene $scenes {
      array unset times
      foreach sink $sinks {
        lassign $sink kind name
        set pin [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
        if {$kind eq "port" || $pin eq ""} continue
        foreach entry [rising_arrival $pin $scene] {
          lassign $entry clock middle late
          lappend times($clock,$kind) $middle
          lappend times($clock,late) $late
        }
      }
      foreach key [lsort [array names times *,register]] {
        set clock [lindex [split $key ,] 0]
        set registers $times($key)
        set macros [expr {[info exists times($clock,macro)] ? $times($clock,macro) : {}}]
        set all [concat $registers $macros]
        set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        set insertion [tcl::mathfunc::max {*}$times($clock,late)]
        set macro_min [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::min {*}$macros]] : "-"}]
        set macro_max [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::max {*}$macros]] : "-"}]
        puts $channel [format "%-6s %-12s %-20s %7d %7d %9.1f %9.1f %9s %9s %7.1f" \
          $domain $clock $scene [llength $registers] [llength $macros] \
          [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $macro_min $macro_max $skew]
        puts [format "clocks: %-4s %-10s %-18s insertion %6.1f ps, skew %5.1f ps over %d registers and %d macro pins" \
          $domain $clock $scene $insertion $skew [llength $registers] [llength $macros]]
        dict set worst $domain,$clock,$scene [list $insertion $skew]
      }
    }
  }
  close $channel
  return $worst
}

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------

# Setup and hold, worst and total, in ps for every scene. Returns the worst
# setup and hold slack over all scenes.
proc report_scene_slack {file stage} {
  set channel [open $file a]
  puts $channel "$stage"
  puts $channel [format "  %-18s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  set worst_setup ""
  set worst_hold ""
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      lappend figures $worst $total
    }
    lassign $figures setup setup_total hold hold_total
    puts $channel [format "  %-18s %10.1f %12.1f %10.1f %12.1f" [$scene name] $setup $setup_total $hold $hold_total]
    puts [format "slack: %-10s %-18s setup %8.1f ps (TNS %10.1f), hold %8.1f ps (TNS %10.1f)" \
      $stage [$scene name] $setup $setup_total $hold $hold_total]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
  }
  close $channel
  list $worst_setup $worst_hold
}

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

# Share of SLVT among the standard cells, fill and taps aside.
proc report_cells {stage} {
  set block [ord::get_db_block]
  set cells 0
  set fast 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  set share [expr {100.0 * $fast / $cells}]
  puts [format "cells: %-10s %d standard cells, %.1f um2, %d SLVT (%.2f%%)" $stage $cells $area $fast $share]
  list $cells $area $share
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop, so it must leave the port through a tree
# of buffers. Returns the largest fanout of any net in that tree.
proc scan_enable_fanout {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set largest 0
  set reached 0
  set levels 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      set loads 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          incr reached
        }
      }
      set largest [expr {max($largest, $loads)}]
    }
    set nets $next
    incr levels
  }
  puts "scan_en: $reached pins reached through $levels levels, largest fanout $largest"
  return $largest
}

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# One marker a "violation type" line of the router's report. A missing report
# is an error, never a count of zero.
proc count_markers {file} {
  if {![file exists $file]} {
    error "count_markers: no report $file"
  }
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# ------------------------------------------------------------------------------
# Hold at the macro inputs
# ------------------------------------------------------------------------------

# Worst real hold slack over the macros' data, address and enable pins, a line
# a scene. Returns the worst over all scenes.
proc report_macro_hold {file stage} {
  set margin [expr {[info exists ::macro_hold_margin] ? $::macro_hold_margin : 0}]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $::env(MACRO_CLOCK_PINS)} {
      lappend pins $pin
    }
  }
  set channel [open $file a]
  puts $channel "$stage, hold at macro inputs"
  set worst_all ""
  foreach scene [sta::scenes] {
    with_output_to_variable text {
      report_checks -path_delay min -to $pins -scenes $scene -format end -group_path_count 1 -endpoint_path_count 1
    }
    set worst ""
    set where ""
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
        set slack [expr {$slack + $margin}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where $pin
        }
      }
    }
    if {$worst eq ""} {
      error "report_macro_hold: no hold check at the macro inputs in [$scene name]"
    }
    puts $channel [format "  %-18s %8.1f ps  %s" [$scene name] $worst $where]
    puts [format "macro hold: %-10s %-18s %8.1f ps at %s" $stage [$scene name] $worst $where]
    if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
  }
  close $channel
  return $worst_all
}

