# ------------------------------------------------------------------------------
# critical_cells.tcl
# Cells on the worst path of each tight endpoint
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
source flow/handoff_reports.tcl

set mode $::env(HANDOFF_MODE)
puts "handoff: reading $::env(SDC_DIR)/$mode.sdc"
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "handoff: read"
set_propagated_clock [all_clocks]

# Setup endpoints under the margin, and every LVT logic cell on their worst
# path: instance, master, and the worst slack of a path through it. Clock
# cells are SLVT already, and registers, macros and hold cells keep their Vt.
# The last line counts the endpoints.
set margin $::env(CRITICAL_MARGIN_PS)
set worst {}
set masters {}
set tight_endpoints 0
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000000 -endpoint_path_count 1] {
  set slack [in_ps [$path_end slack]]
  if {[number_or_inf $slack] eq "INF" || $slack >= $margin} {
    continue
  }
  incr tight_endpoints
  foreach pin [[$path_end path] pins] {
    set instance [$pin instance]
    if {$instance eq "NULL"} {
      continue
    }
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set master [$cell name]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|DHL|DLL|ICG|HB)} $master]} {
      continue
    }
    set name [get_full_name $instance]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
      dict set masters $name $master
    }
  }
}

# ------------------------------------------------------------------------------
# Swap to SLVT
# ------------------------------------------------------------------------------

# Each listed cell takes its SLVT twin in place, with no change of size or
# wire, and the mode is timed again. A swap can leave another path to the
# same endpoint under the margin, so rounds repeat until no LVT cell is left
# on a worst path under it. The OA library is not among the clock cells'
# libraries, so its SLVT view is read here.
read_liberty [string map {_LVT_ _SLVT_} [lsearch -inline $libraries *OA_LVT*]]

proc swap_to_slvt {names_and_masters} {
  foreach {name master} $names_and_masters {
    set twin [string range $master 0 end-2]_SL
    if {[get_lib_cells -quiet */$twin] eq ""} {
      error "critical_cells: no SLVT twin $twin for $name"
    }
    replace_cell [get_cells $name] [get_lib_cells */$twin]
  }
}

proc lvt_cells_under {margin} {
  set found {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000000 -endpoint_path_count 1] {
    set slack [in_ps [$path_end slack]]
    if {[number_or_inf $slack] eq "INF" || $slack >= $margin} {
      continue
    }
    foreach pin [[$path_end path] pins] {
      set instance [$pin instance]
      if {$instance eq "NULL" || [$instance liberty_cell] eq "NULL"} {
        continue
      }
      set master [[$instance liberty_cell] name]
      if {[string match *_ASAP7_75t_L $master] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|HB)} $master]} {
        dict set found [get_full_name $instance] $master
      }
    }
  }
  return $found
}

swap_to_slvt $masters
set all_swaps $masters
set rounds 1
while {$rounds < 6} {
  set more [lvt_cells_under $margin]
  if {![dict size $more]} {
    break
  }
  swap_to_slvt $more
  set all_swaps [dict merge $all_swaps $more]
  incr rounds
}

set channel [open $::env(CRITICAL_SWAP_REPORT) w]
puts $channel "side\tgroup\tworst_ps\ttotal_ps\tendpoints\tfailing"
foreach side {max min} {
  dict for {group entry} [group_slacks $side] {
    dict with entry {
      puts $channel [format "%s\t%s\t%.1f\t%.1f\t%d\t%d" $side $group $worst $total $endpoints $failing]
    }
  }
}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000000 -endpoint_path_count 1 -slack_max 0] {
  puts $channel [format "# failing %.1f %s -> %s" [in_ps [$path_end slack]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
}
puts $channel "# swapped [dict size $all_swaps] in $rounds rounds"
close $channel

# Every swapped cell, with the slack of the first path that named it (none
# for the later rounds)
set channel [open $::env(CRITICAL_LIST) w]
puts $channel "instance\tmaster\tslack_ps"
dict for {name master} $all_swaps {
  set slack [expr {[dict exists $worst $name] ? [format %.1f [dict get $worst $name]] : "-"}]
  puts $channel "$name\t$master\t$slack"
}
puts $channel "# endpoints $tight_endpoints cells [dict size $all_swaps] margin $margin"
close $channel
