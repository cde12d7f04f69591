# ------------------------------------------------------------------------------
# swap_timing.tcl
# One mode and corner with a Vt plan applied
# ------------------------------------------------------------------------------

source flow/handoff_load.tcl
source flow/handoff_reports.tcl

set mode $::env(HANDOFF_MODE)
puts "handoff: reading $::env(SDC_DIR)/$mode.sdc"
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "handoff: read"
set_propagated_clock [all_clocks]

# SLVT views at the loaded corner. The OA library is not among the clock
# cells' libraries, so its view is read here.
read_liberty [string map {_LVT_ _SLVT_} [lsearch -inline $libraries *OA_LVT*]]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set swaps {}
foreach list $::env(SWAP_LISTS) {
  set channel [open $list]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign [split $line \t] name master
    dict set swaps $name $master
  }
  close $channel
}
dict for {name master} $swaps {
  set twin [string range $master 0 end-2]_SL
  if {[get_lib_cells -quiet */$twin] eq ""} {
    error "swap_timing: no SLVT twin $twin for $name"
  }
  replace_cell [get_cells $name] [get_lib_cells */$twin]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set channel [open $::env(SWAP_REPORT) w]
puts $channel "side\tgroup\tworst_ps\ttotal_ps\tendpoints\tfailing"
foreach side {max min} {
  dict for {group entry} [group_slacks $side] {
    dict with entry {
      puts $channel [format "%s\t%s\t%.1f\t%.1f\t%d\t%d" $side $group $worst $total $endpoints $failing]
    }
  }
}

# Hold at the macro inputs, which keep 20 ps beyond sign-off
set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set worst_macro INF
foreach path_end [sta::find_timing_paths -path_delay min -to $macro_inputs -group_path_count 1000000000 -endpoint_path_count 1] {
  set slack [in_ps [$path_end slack]]
  if {[number_or_inf $slack] ne "INF" && ($worst_macro eq "INF" || $slack < $worst_macro)} {
    set worst_macro $slack
  }
}
puts $channel "# macro input hold $worst_macro"
puts $channel "# swapped [dict size $swaps]"
close $channel
