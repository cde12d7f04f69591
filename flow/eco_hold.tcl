# ------------------------------------------------------------------------------
# eco_hold.tcl
# Touched endpoints timed again in a fresh session, and hold repaired there
# ------------------------------------------------------------------------------

# The ECO stage's own reading of hold came out kinder than a fresh session's
# and sign-off's. The touched endpoints of the saved database and its
# extracted parasitics are read afresh, one mode and corner per session
# (eco_touched.tcl), and where their hold falls below ECO_TOUCHED_HOLD_MARGIN
# (the flow's own routed hold margin) this stage repairs it on the touched
# nets only. Every other net and every start cell is held. With nothing to
# repair, the database is copied unchanged. ECO_TOUCHED_HOLD_MARGIN empty
# reports without repair.

source flow/corners.tcl
source flow/reports.tcl
source flow/eco_endpoints.tcl

set prefix $::env(ECO_NAME)
set input_dir $::env(ECO_STAGE_DIR)
read_db $input_dir/$prefix.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_modes $::env(MODES)
keep_macro_hold_margin $::env(MODES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
read_spef $input_dir/$prefix.spef

set touched_nets [lsort -unique [concat [eco_read_names $input_dir/touched_nets.txt] \
  [eco_read_names $input_dir/rerouted_nets.txt]]]
set new_cells [eco_read_names $input_dir/new_cells.txt]
set report $::env(STAGE_DIR)/touched_slack.rpt
close [open $report w]
set slack_report $::env(STAGE_DIR)/patch_slack.rpt
close [open $slack_report w]

proc time_touched {stage} {
  global block touched_nets new_cells report slack_report
  set objects [eco_endpoint_objects [eco_touched_endpoints $block $touched_nets $new_cells]]
  set hold [eco_report_endpoint_slack $report $stage $objects]
  set changed {}
  set flops {}
  foreach name $new_cells {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend flops "$name/D"
    }
  }
  eco_report_pin_setup $slack_report "$stage: setup at the new flops' D pins" $flops
  return $hold
}

set session_hold [time_touched "fresh session, every scene"]
report_scene_slack $report "fresh session, every endpoint"

# The decision rests on the touched endpoints read one mode and corner per
# session (eco_touched.tcl), as sign-off reads them.
set hold ""
foreach file [lsort [glob -nocomplain $::env(ECO_TOUCHED_READS)/*/touched.csv]] {
  set channel [open $file]
  lassign [split [string trim [read $channel]] ,] mode corner value every
  close $channel
  puts [format "eco_hold: touched endpoints %-10s %-4s hold %6.1f ps, read alone" $mode $corner $value]
  if {$hold eq "" || $value < $hold} { set hold $value }
}
if {$hold eq ""} {
  error "eco_hold: no readings of the touched endpoints in $::env(ECO_TOUCHED_READS)"
}
if {$session_hold - $hold > 20} {
  error [format "eco_hold: the sessions of one mode and corner read %.1f ps, this one %.1f ps: the readings disagree" \
    $hold $session_hold]
}
set margin $::env(ECO_TOUCHED_HOLD_MARGIN)
if {$margin eq "" || $hold >= $margin} {
  if {$margin eq ""} {
    puts [format "eco_hold: touched endpoints' hold %.1f ps, read only (no margin set for this level)" $hold]
  } else {
    puts [format "eco_hold: touched endpoints' hold %.1f ps, at least the %s ps margin, nothing to repair" $hold $margin]
  }
  foreach name [list $prefix.odb $prefix.spef touched_nets.txt rerouted_nets.txt new_cells.txt] {
    file copy -force $input_dir/$name $::env(STAGE_DIR)/$name
    file mtime $::env(STAGE_DIR)/$name [clock seconds]
  }
  exit
}

# ------------------------------------------------------------------------------
# Repair on the touched nets
# ------------------------------------------------------------------------------

# This session reads kinder than the sessions of one mode and corner, so the
# repair aims past the margin by the difference.
set aim [expr {$margin + max(0.0, $session_hold - $hold)}]
puts [format "eco_hold: touched endpoints' hold %.1f ps, below the %s ps margin: repair on the touched nets to %.1f ps" \
  $hold $margin $aim]
set held_nets 0
set free [dict create]
foreach name $touched_nets { dict set free $name 1 }
foreach net [$block getNets] {
  if {![dict exists $free [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set new [dict create]
foreach name $new_cells { dict set new $name 1 }
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
remove_fillers
unset_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
repair_timing -hold -hold_margin $aim
set_dont_use $::env(DONT_USE)
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repaired $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set rerouted {}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {![dict exists $free [$net getName]]} {
        lappend touched_nets [$net getName]
        dict set free [$net getName] 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
  }
}
global_route -end_incremental
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
puts "eco_hold: repair added [llength $repaired] cells, [llength $rerouted] nets rerouted, $held_nets nets held"
foreach inst $repaired {
  puts "eco_hold: added [$inst getName] ([[$inst getMaster] getName])"
}

source flow/pin_access.tcl
set guards [guard_macro_pins]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
release_macro_pins $guards
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage $prefix
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$prefix.spef

# The repaired cells join the ECO's lists for any later reading.
set channel [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $channel [join [lsort -unique $touched_nets] "\n"]
close $channel
close [open $::env(STAGE_DIR)/rerouted_nets.txt w]
set channel [open $::env(STAGE_DIR)/new_cells.txt w]
puts $channel [join [lsort [concat $new_cells [lmap inst $repaired { $inst getName }]]] "\n"]
close $channel
