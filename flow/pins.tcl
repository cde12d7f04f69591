# ------------------------------------------------------------------------------
# pins.tcl
# Port placement by edge and band
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_DIR)/macros/macros.odb
source $::env(PLAN)

set block [ord::get_db_block]
lassign $plan_die die_left die_bottom die_right die_top
set keepout [lindex $plan_keepout 2]
set clear   [expr {$keepout + 1.0}]

# ------------------------------------------------------------------------------
# Ports by edge
# ------------------------------------------------------------------------------

# Link k's PHY bits and lane k's output bits stay within band k. The PHY and
# lane buses are split by bit index, everything else goes by name.
array set group {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^phy_rx_data\[(\d+)\]$} $name -> bit]} {
    lappend group(west,[expr {$bit / 50}]) $name
  } elseif {[regexp {^phy_rx_valid\[(\d+)\]$} $name -> bit]} {
    lappend group(west,$bit) $name
  } elseif {[regexp {^bundle_out_data\[(\d+)\]$} $name -> bit]} {
    lappend group(east,[expr {$bit / 64}]) $name
  } elseif {[regexp {^(rst_link_n|phy_word_clk)$} $name]} {
    lappend group(west,keepout) $name
  } elseif {[regexp {^(clk_fab_hi|clk_fab_lo)$} $name]} {
    lappend group(south,keepout) $name
  } elseif {[regexp {^(bundle_out_|cfg_|clk_core$|rst_core_n$)} $name]} {
    lappend group(east,all) $name
  } elseif {[regexp {^(link_mask|rate_sel$|scan_)} $name]} {
    lappend group(north,all) $name
  } else {
    error "pins: port $name has no edge"
  }
}
for {set link 0} {$link < $::env(LINKS)} {incr link} {
  foreach edge {west east} {
    if {![info exists group($edge,$link)]} {
      error "pins: no $edge ports of link $link"
    }
  }
}

# ------------------------------------------------------------------------------
# Pins of a level laid out in the release's slot
# ------------------------------------------------------------------------------

# Such a level takes every signal pin's layer and shape from the slot, since
# the pin placer's choice follows the netlist and would move pins between
# levels.
if {$::env(PIN_MAP) ne ""} {
  set shapes {}
  set channel [open $::env(PIN_MAP)]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "pin" && [lindex $line 2] eq "shape"} {
      if {[dict exists $shapes [lindex $line 1]]} {
        error "pins: [lindex $line 1] has more than one shape in $::env(PIN_MAP)"
      }
      dict set shapes [lindex $line 1] [lrange $line 3 end]
    }
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
      error "pins: port $name is not in $::env(PIN_MAP)"
    }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    dict unset shapes $name
  }
  if {[dict size $shapes] > 0} {
    error "pins: [dict size $shapes] pins of $::env(PIN_MAP) are not ports, such as [lindex [dict keys $shapes] 0]"
  }
} else {

  # Clock and reset pins beside the keep-out

  # The fabric clocks come up the south edge just east of the keep-out, and the
  # forwarded clock leaves on the west edge just north of it.
  set x [expr {$clear}]
  foreach name [lsort $group(south,keepout)] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + 1.0}]
  }
  set y [expr {$clear}]
  foreach name [lsort -decreasing $group(west,keepout)] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $die_left $y] -force_to_die_boundary
    set y [expr {$y + 1.0}]
  }

  # Bus and control pins

  for {set link 0} {$link < $::env(LINKS)} {incr link} {
    set low  [lindex $plan_band_edges $link]
    set high [lindex $plan_band_edges [expr {$link + 1}]]
    set west_low [expr {$link == 0 ? $clear + 3.0 : $low}]
    set_io_pin_constraint -pin_names $group(west,$link) -region left:$west_low-$high
    set_io_pin_constraint -pin_names $group(east,$link) -region right:$low-$high
  }
  set_io_pin_constraint -pin_names $group(east,all) -region right:*
  set_io_pin_constraint -pin_names $group(north,all) -region top:*

  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -exclude left:0-$clear -exclude bottom:0-$clear
}

save_stage pins
