# ------------------------------------------------------------------------------
# cts.tcl
# Clock port buffers, link trunk and both clock trees
# ------------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(FLOW_DIR)/place/placed.odb
source $::env(PLAN)
load_modes [list $::env(FLOW_MODE) scan_shift]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [$block getDb]
set dbu   [$block getDbUnitsPerMicron]
unset_dont_use [concat $::env(CLOCK_CELLS) $::env(SCAN_BALANCE_CELL)]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [microns $x] [microns $y]
}

proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [pin_location $driver]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers evenly spaced along the straight way from a net's driver to one of
# its loads. Each new buffer takes the load over, and the next one goes in
# front of it. Returns the nets made.
proc repeat_wire {load spacing cell prefix} {
  lassign [net_source [$load getNet]] from_x from_y
  lassign [pin_location $load] to_x to_y
  set length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
  set count  [expr {int(ceil($length / $spacing)) - 1}]
  set nets {}
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {double($k) / ($count + 1)}]
    set x [expr {$to_x + ($from_x - $to_x) * $share}]
    set y [expr {$to_y + ($from_y - $to_y) * $share}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $load]] \
      -location [list $x $y] -buffer_name ${prefix}_$k -net_name ${prefix}_$k]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend nets [[$inst findITerm Y] getNet]
    set load [$inst findITerm A]
  }
  puts [format "cts: %s, %.1f um from driver to load, %d buffers" $prefix $length $count]
  return $nets
}

# ------------------------------------------------------------------------------
# Macro pins on the M4 tracks
# ------------------------------------------------------------------------------

# The macros' signal pins are M4 stubs 24 nm wide on a 144 nm pitch, which
# the router reaches only on its tracks. A macro whose pins miss them stops
# the flow here, ahead of a route that cannot close.
set track_grid ""
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $::env(MACRO_PIN_LAYER)} {
    set track_grid $grid
  }
}
if {$track_grid eq ""} {
  error "cts: no $::env(MACRO_PIN_LAYER) tracks"
}
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {([$box yCenter] - $track_origin) % $track_step} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "cts: $off_track macro pins lie off the $::env(MACRO_PIN_LAYER) tracks"
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

array set root_net {}
foreach pair $::env(SCAN_DOMAINS) {
  lassign [split $pair :] domain root
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "cts: no clock root $root"
  }
  set root_inst($domain) $inst
  set root_net($domain) [[$inst findITerm Y] getNet]
}

lassign $plan_core core_left core_bottom core_right core_top

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------

# Each clock port gets a buffer just inside the core edge that it enters.
array set port_net {}
foreach name $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cts: clock port $name is missing or drives nothing"
  }
  set box [$bterm getBBox]
  set x [expr {min(max([microns [$box xCenter]], $core_left + 1.0), $core_right - 2.0)}]
  set y [expr {min(max([microns [$box yCenter]], $core_bottom + 1.0), $core_top - 1.0)}]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name ${name}_port -net_name ${name}_port]
  set port_net($name) [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
}

# ------------------------------------------------------------------------------
# Core clock root
# ------------------------------------------------------------------------------

# The placer leaves the core scan mux between scan_clk and clk_core. It is
# moved beside the clk_core buffer, so that the core tree starts on the east
# edge.
set core_port [$block findBTerm clk_core]
set core_y [microns [[$core_port getBBox] yCenter]]
set core_mux $root_inst(core)
$core_mux setLocation [expr {round(($core_right - 5.0) * $dbu)}] [expr {round($core_y * $dbu)}]
set wrapper [string range [$core_mux getName] 0 [string last . [$core_mux getName]]]
foreach iterm [$core_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "" && [string first $wrapper [[$driver getInst] getName]] == 0} {
    [$driver getInst] setLocation [expr {round(($core_right - 7.0) * $dbu)}] [expr {round($core_y * $dbu)}]
  }
}

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

# scan_clk enters on the north edge and feeds both scan muxes, one of them at
# the far southwest corner, so its wires are repeated.
set scan_loads [lmap iterm [$port_net(scan_clk) getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
set index 0
foreach load $scan_loads {
  repeat_wire $load $::env(CLOCK_REPEAT_SPACING) $::env(CLOCK_PORT_BUFFER) scan_clk_repeat_$index
  incr index
}

# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------

# Macro clock pins and the buffer of the forwarded clock port come off the
# roots before the tree is built, and hang on its register leaves afterwards,
# so that they arrive with the registers.
set late_leaves {}
foreach domain [array names root_net] {
  foreach iterm [$root_net($domain) getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set leaf ""
    if {[$master isBlock] && [[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
      set leaf macro
    } elseif {[regexp {^BUF} [$master getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
        set leaf port
      }
    }
    if {$leaf eq ""} continue
    $iterm disconnect
    lappend late_leaves [list $domain $leaf $iterm]
  }
}
if {![llength $late_leaves]} {
  error "cts: no macro clock pin or clock output port found on the roots"
}

# ------------------------------------------------------------------------------
# Link trunk
# ------------------------------------------------------------------------------

# The link root sits beside the keep-out, so a trunk of large buffers carries
# it to the middle of the link bands, between bands 1 and 2, where the tree
# starts. Its wires are kept on the top layers.
set trunk_x [expr {($core_left + $plan_column_left) / 2.0}]
set trunk_y [lindex $plan_band_edges [expr {$::env(LINKS) / 2}]]
set trunk [insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net [get_nets [$root_net(link) getName]] \
  -location [list $trunk_x $trunk_y] -buffer_name link_trunk_end -net_name link_trunk]
set trunk_end [$block findInst [get_full_name $trunk]]
set tree_net(link) [[$trunk_end findITerm Y] getNet]

# The scan mux is too weak for the long wire, so the trunk starts with a
# buffer beside it.
lassign [pin_location [$root_inst(link) findITerm Y]] mux_x mux_y
set trunk [insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net [get_nets [[[$root_inst(link) findITerm Y] getNet] getName]] \
  -location [list [expr {$mux_x + 2.0}] $mux_y] -buffer_name link_trunk_start -net_name link_trunk]
set trunk_nets [repeat_wire [$trunk_end findITerm A] $::env(TRUNK_SPACING) $::env(TRUNK_BUFFER) link_trunk]
lappend trunk_nets [[$trunk_end findITerm A] getNet]
{*}$::env(NET_LAYERS) $::env(TRUNK_LAYERS) [get_nets [lmap net $trunk_nets { $net getName }]]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set tree_net(core) $root_net(core)
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap domain {link core} { $tree_net($domain) getName }] \
  -buf_list $::env(CLOCK_CELLS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(TREE_OPTIONS)

# ------------------------------------------------------------------------------
# Late leaves on the tree
# ------------------------------------------------------------------------------

# The tree of each domain is walked from its start. A leaf net drives
# register clock pins, and its parent is the net in front of its driver.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      set registers 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          set output [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $current
      }
    }
    set nets $next
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best ""
  foreach net $leaves {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [pin_location $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $driver]
    }
  }
  return $best
}

foreach domain {link core} {
  set leaves($domain) [tree_leaves $tree_net($domain)]
  if {![llength $leaves($domain)]} {
    error "cts: the $domain tree has no leaf nets"
  }
}

# A macro pin (25 fF) gets a buffer of its own beside it, on the parent of the
# nearest leaf, so that it arrives with the registers. The PHY inputs count
# from phy_word_clk, so its port buffer hangs on the nearest leaf itself and
# the port follows the input registers by one buffer.
set macro_buffer [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach entry $late_leaves {
  lassign $entry domain leaf iterm
  lassign [pin_location $iterm] x y
  lassign [nearest_leaf $leaves($domain) $x $y] distance net driver
  if {$leaf eq "port"} {
    $iterm connect $net
    puts [format "cts: %-48s on leaf %s, %.1f um away" [pin_name $iterm] [$net getName] $distance]
    continue
  }
  set parent [[lindex [lmap in [[$driver getInst] getITerms] { expr {[$in isInputSignal] ? $in : [continue]} }] 0] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set clock  [odb::dbNet_create $block macro_clock_$index]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock
  $iterm connect $clock
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$x < [microns [$macro_box xCenter]] ? -2.0 : 1.0}]
  $buffer setLocation [expr {round(($x + $side) * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-48s on a buffer from %s" [pin_name $iterm] [$parent getName]]
  incr index
}

# ------------------------------------------------------------------------------
# Scan clock balance
# ------------------------------------------------------------------------------

# In scan_shift both trees carry scan_clk and count as one clock, and the port
# budgets follow the mean over both. The core branch is far shorter, so delay
# cells go in front of the core mux's scan input until the two means agree
# within half a cell.
source flow/reports.tcl
proc mean_latency {domain clock scene} {
  set total 0.0
  set count 0
  set index 0
  foreach sink [tree_sinks [lindex [split [lsearch -inline $::env(SCAN_DOMAINS) $domain:*] :] 1]] {
    lassign $sink kind name
    if {$kind ne "register" || [incr index] % 10} continue
    foreach entry [rising_arrival [get_pins $name] $scene] {
      lassign $entry found middle
      if {$found eq $clock} {
        set total [expr {$total + $middle}]
        incr count
      }
    }
  }
  if {!$count} {
    error "cts: no $domain register reached by $clock in $scene"
  }
  expr {$total / $count}
}

set scan_scene scan_shift_slow
set scan_input [get_pins [$root_inst(core) getName]/$::env(SCAN_CLOCK_PIN)]
lassign [pin_location [$root_inst(core) findITerm Y]] core_x core_y
set balance_cells 0
while {1} {
  set gap [expr {[mean_latency link scan_clk $scan_scene] - [mean_latency core scan_clk $scan_scene]}]
  if {$balance_cells == 0} {
    puts [format "cts: scan_clk reaches the core tree %.1f ps before the link tree" $gap]
  }
  if {$gap <= 0 || ($balance_cells && $gap < $step / 2)} break
  set before $gap
  insert_buffer -buffer_cell $::env(SCAN_BALANCE_CELL) -load_pins $scan_input \
    -location [list [expr {$core_x - 2.0}] $core_y] -buffer_name scan_clk_balance -net_name scan_clk_balance
  incr balance_cells
  estimate_parasitics -placement
  set step [expr {$before - ([mean_latency link scan_clk $scan_scene] - [mean_latency core scan_clk $scan_scene])}]
  if {$step <= 0 || $balance_cells > 20} {
    error "cts: scan clock balance does not converge"
  }
}
puts [format "cts: %d delay cells balance scan_clk, %.1f ps left" $balance_cells $gap]

set_dont_use $::env(DONT_USE)
global_connect

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_cells cts
report_clock_trees $::env(STAGE_DIR)/clocks.rpt \
  [list $::env(FLOW_MODE)_slow $::env(FLOW_MODE)_fast scan_shift_slow scan_shift_fast]
report_check_types -max_slew -max_capacitance -violators
report_design_area

save_stage cts
