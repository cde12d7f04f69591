# ------------------------------------------------------------------------------
# macros.tcl
# Macro columns, hold rooms, clock root and taps
# ------------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(FLOW_DIR)/floorplan/floorplan.odb
source $::env(PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(ROW_HALO)

# ------------------------------------------------------------------------------
# Macros by link and role
# ------------------------------------------------------------------------------

# Every macro belongs to one link and is either part of its delay line or of
# its deskew buffer. Within a pair the lower bank faces west.
array set pairs {}
set macro_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
  set macro_master [$inst getMaster]
  set name [$inst getName]
  if {![regexp $::env(LINK_PATTERN) $name -> link]} {
    error "macros: $name belongs to no link"
  }
  if {[regexp $::env(DELAY_LINE_PATTERN) $name]} {
    lappend pairs($link,delay) $inst
  } elseif {[regexp $::env(DESKEW_PATTERN) $name]} {
    lappend pairs($link,deskew) $inst
  } else {
    error "macros: $name is neither delay line nor deskew buffer"
  }
}
for {set link 0} {$link < $::env(LINKS)} {incr link} {
  foreach role {delay deskew} {
    if {![info exists pairs($link,$role)] || [llength $pairs($link,$role)] != 2} {
      error "macros: link $link has no pair of $role macros"
    }
    set pairs($link,$role) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pairs($link,$role)]
  }
}
if {[array size pairs] != 2 * $::env(LINKS)} {
  error "macros: macros of [expr {[array size pairs] / 2}] links found, $::env(LINKS) expected"
}

set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# All signal pins lie on one vertical edge of the LEF view. The orientation
# that turns that edge west is taken for the west macro of each pair.
set left_pins  0
set right_pins 0
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {2 * [$box xMax] <= [$macro_master getWidth]} { incr left_pins } else { incr right_pins }
    }
  }
}
if {$left_pins && $right_pins} {
  error "macros: $::env(MACRO_MASTER) has signal pins on both vertical edges"
}
set facing_west [expr {$left_pins ? "R0" : "MY"}]
set facing_east [expr {$left_pins ? "MY" : "R0"}]

# ------------------------------------------------------------------------------
# Hold rooms
# ------------------------------------------------------------------------------

# Each driven data input of a macro needs about five delay cells for its hold
# time, so a strip of that area at the planned density is kept in front of the
# pin edge. Inputs held by tie cells need none.
set hold_master [[$block getDb] findMaster $::env(HOLD_CELL)]
set hold_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
proc driven_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}
array set room {}
foreach key [array names pairs] {
  set role [lindex [split $key ,] 1]
  foreach inst $pairs($key) {
    set width [expr {[driven_inputs $inst] * $::env(HOLD_CELLS_PER_INPUT) * $hold_area \
                     / $::env(HOLD_ROOM_DENSITY) / $macro_height}]
    if {![info exists room($role)] || $width > $room($role)} {
      set room($role) $width
    }
  }
}
foreach role {delay deskew} {
  set room($role) [expr {$halo + ceil($room($role) * 10) / 10.0}]
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# Along a band, west to east: the logic ahead of the delay line, the delay
# pair, the logic behind it, the deskew pair and the core column. The delay
# pair stands where the area of the units ahead of it ends. A pair is two
# macros back to back with their pin edges out, so that each edge has a
# channel and hold room of its own and the rows between pairs stay whole. The
# west macro faces the writing logic, the east one the reading logic.
set pair_width [expr {2 * $macro_width}]
set core_left  [lindex $plan_core 0]
set deskew_x   [expr {$plan_column_left - $room(deskew) - $pair_width}]

set west_area $plan_area_west
set link_area [expr {$plan_area_west + $plan_area_link}]
if {$west_area == 0 || $west_area >= $link_area} {
  error "macros: units $::env(WEST_UNITS) hold $west_area of $link_area um2 of link logic"
}
set share [expr {$west_area / $link_area}]
set logic_width [expr {$deskew_x - $room(deskew) - $core_left - $pair_width - 2 * $room(delay)}]
set delay_x [expr {$core_left + $share * $logic_width + $room(delay)}]

# Where the pair's rows meet the keep-out, the rows between them must be long
# enough for a tap or absent, so the pair moves to the nearer of the two.
set keepout_right [lindex $plan_keepout 2]
set keepout_top   [lindex $plan_keepout 3]
set abutting [expr {$keepout_right + $room(delay)}]
set clear    [expr {$abutting + $::env(ROW_MIN_WIDTH)}]
set lowest_macro [expr {[lindex $plan_band_edges 1] - $macro_height}]
if {$lowest_macro < $keepout_top && $delay_x < $clear} {
  set delay_x [expr {$delay_x - $abutting < $clear - $delay_x ? $abutting : $clear}]
}
set least_x [expr {$core_left + $::env(ROW_MIN_WIDTH) + $room(delay)}]
if {$delay_x < $least_x} {
  set delay_x $least_x
}
if {$delay_x < $abutting && $lowest_macro < $keepout_top} {
  error "macros: the delay pair at x $delay_x would reach into the keep-out"
}
puts [format "macros: west share %.2f, delay pair at x %.3f, deskew pair at x %.3f" $share $delay_x $deskew_x]
if {$delay_x + $pair_width + $room(delay) + $::env(ROW_MIN_WIDTH) > $deskew_x - $room(deskew)} {
  error "macros: no room for rows between the delay and deskew pairs"
}

# Bands 0 and 1 put their macros against their common edge, as do bands 2 and
# 3, so that the macros of two bands abut into one column 67.2 um tall.
array set pair_x {}
array set pair_y {}
foreach key [array names pairs] {
  lassign [split $key ,] link role
  set edges $plan_band_edges
  if {$link % 2 == 0} {
    set pair_y($key) [expr {[lindex $edges [expr {$link + 1}]] - $macro_height}]
  } else {
    set pair_y($key) [lindex $edges $link]
  }
  set pair_x($key) [expr {$role eq "delay" ? $delay_x : $deskew_x}]
}

# Staggered stacks

# Bands too low for a macro: the south links' pairs stack up from the core's
# south edge and the north links' pairs down from its north edge, so the two
# stacks overlap in the middle. There the north pairs stand one pair and two
# hold rooms west of the south pairs, with no row between them. The delay
# pairs share the band by the west units' area as above, counted over the
# north links' west part and the south links' east part, the shorter two.
if {$::env(MACRO_ARRANGEMENT) eq "staggered"} {
  set stagger [expr {$pair_width + 2 * max($room(delay), $room(deskew))}]
  set deskew_south [expr {$plan_column_left - $room(deskew) - $pair_width}]
  set logic_width [expr {$deskew_south - $room(deskew) - $core_left - $pair_width - 2 * $room(delay) - $stagger}]
  set delay_north [expr {$core_left + $share * $logic_width + $room(delay)}]

  # Pins on the macro's tracks
  set track_grid ""
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $::env(MACRO_PIN_LAYER)} {
      set track_grid $grid
    }
  }
  lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
  set pin_offset ""
  foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  proc on_track {y direction} {
    set dbu_y [expr {round($y * $::dbu)}]
    set miss [expr {($dbu_y + $::pin_offset - $::track_origin) % $::track_step}]
    if {$miss == 0} { return $y }
    set dbu_y [expr {$direction > 0 ? $dbu_y + $::track_step - $miss : $dbu_y - $miss}]
    expr {double($dbu_y) / $::dbu}
  }

  set half [expr {$::env(LINKS) / 2}]
  lassign $plan_core core_x0 core_y0 core_x1 core_y1
  set south_base [on_track $core_y0 1]
  set north_base [on_track [expr {$core_y1 - $half * $macro_height}] -1]
  foreach key [array names pairs] {
    lassign [split $key ,] link role
    if {$link < $half} {
      set pair_y($key) [expr {$south_base + $link * $macro_height}]
      set pair_x($key) [expr {$role eq "delay" ? $delay_north + $stagger : $deskew_south}]
    } else {
      set pair_y($key) [expr {$north_base + ($link - $half) * $macro_height}]
      set pair_x($key) [expr {$role eq "delay" ? $delay_north : $deskew_south - $stagger}]
    }
  }
  puts [format "macros: staggered by %.3f um, delay pairs at x %.3f and %.3f, deskew pairs at x %.3f and %.3f" \
    $stagger [expr {$delay_north + $stagger}] $delay_north $deskew_south [expr {$deskew_south - $stagger}]]
  if {$delay_north - $room(delay) < $core_left + $::env(ROW_MIN_WIDTH)} {
    error "macros: no room west of the north delay pairs"
  }
  if {$delay_north + $stagger + $pair_width + $room(delay) + $::env(ROW_MIN_WIDTH) > $deskew_south - $stagger - $room(deskew)} {
    error "macros: no room for rows between the delay and deskew pairs"
  }
  foreach key [array names pairs] {
    set box [list $pair_x($key) $pair_y($key) [expr {$pair_x($key) + $pair_width}] [expr {$pair_y($key) + $macro_height}]]
    if {[lindex $box 0] < [lindex $plan_keepout 2] && [lindex $box 1] < [lindex $plan_keepout 3]} {
      error "macros: pair $key would reach into the keep-out"
    }
    if {[lindex $box 1] < $core_y0 || [lindex $box 3] > $core_y1} {
      error "macros: pair $key leaves the core"
    }
  }
}

foreach key [lsort [array names pairs]] {
  lassign [split $key ,] link role
  set x $pair_x($key)
  set y $pair_y($key)
  lassign $pairs($key) west east
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation $facing_west
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width}] $y] -orientation $facing_east
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }

  # Hold rooms in front of both pin edges, soft so that only repair fills them
  set bottom [expr {round($y * $dbu)}]
  set top    [expr {round(($y + $macro_height) * $dbu)}]
  set left   [expr {round($x * $dbu)}]
  set right  [expr {round(($x + $pair_width) * $dbu)}]
  set depth  [expr {round($room($role) * $dbu)}]
  [odb::dbBlockage_create $block [expr {$left - $depth}] $bottom $left $top] setSoft
  [odb::dbBlockage_create $block $right $bottom [expr {$right + $depth}] $top] setSoft
  puts [format "macros: link %d %-6s at (%.3f, %.3f), hold room %.1f um" $link $role $x $y $room($role)]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# ------------------------------------------------------------------------------
# Link clock root
# ------------------------------------------------------------------------------

# The fabric clocks enter on the south edge beside the keep-out, so the link
# clock's gates, synchronizers and muxes are packed against its east side at
# the bottom of band 0.
set roots {}
foreach inst [$block getInsts] {
  if {[regexp $::env(LINK_ROOT_PATTERN) [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] == 0} {
  error "macros: no link clock root cells match $::env(LINK_ROOT_PATTERN)"
}
# Taps are in by now, and tapcell keeps rows with placed cells whole, so the
# root cells go into the free sites of the lowest rows.
set gap     1.08
set x_start [expr {round(($keepout_right + $gap) * $dbu)}]
set x_limit [expr {$x_start + round(6.0 * $dbu)}]
set y_start [expr {round(([lindex $plan_core 1] + $gap) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y_start && [$box xMin] <= $x_start && [$box xMax] >= $x_limit} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $x_start && [$box xMin] < $x_limit} {
    lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set row [lindex $rows 0]
set site_dbu [[$row getSite] getWidth]
set x_next $x_start
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] {
  set width [expr {int(ceil(double([[$inst getMaster] getWidth]) / $site_dbu)) * $site_dbu}]
  while {1} {
    if {$x_next + $width > $x_limit} {
      set rows [lrange $rows 1 end]
      set row [lindex $rows 0]
      set x_next $x_start
    }
    set y [[$row getBBox] yMin]
    set x_site [expr {[[$row getBBox] xMin] + int(ceil(double($x_next - [[$row getBBox] xMin]) / $site_dbu)) * $site_dbu}]
    set clash 0
    foreach box $taken {
      lassign $box taken_y taken_left taken_right
      if {$taken_y == $y && $taken_left < $x_site + $width && $taken_right > $x_site} {
        set clash 1
        set x_next $taken_right
        break
      }
    }
    if {!$clash} break
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x_site $y
  $inst setPlacementStatus FIRM
  lappend taken [list $y $x_site [expr {$x_site + $width}]]
  set x_next [expr {$x_site + $width}]
}

save_stage macros
