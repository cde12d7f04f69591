# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------------

# The bands and units are derived here afresh, not taken from the flow. Only
# the core column's west edge is read from the plan.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block    [ord::get_db_block]
set db       [$block getDb]
set dbu      [$block getDbUnitsPerMicron]
set failures 0
set report   [open $::env(STAGE_DIR)/check_floorplan.rpt w]

proc verdict {name faults detail} {
  set word [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
  if {[llength $faults]} {
    incr ::failures
  }
  foreach line [lrange $faults 0 19] {
    puts $::report "  $line"
  }
  puts $::report [format "%-4s %-26s %s" $word $name $detail]
  puts [format "%-4s %-26s %s" $word $name $detail]
}

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
set faults {}
if {abs($aspect - $::env(ASPECT_RATIO)) > 0.01 * $::env(ASPECT_RATIO) || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend faults "die is [format %.3f $die_width] x [format %.3f $die_height] um from ([um [$die xMin]], [um [$die yMin]])"
}
verdict "aspect ratio" $faults [format "%.3f x %.3f um, height over width %.4f" $die_width $die_height $aspect]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
proc in_keepout {box} {
  expr {[$box xMin] < $::keepout && [$box yMin] < $::keepout && [$box xMax] > 0 && [$box yMax] > 0}
}
proc covers_keepout {box} {
  expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $::keepout && [$box yMax] >= $::keepout}
}

set faults {}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  lappend faults "no hard placement blockage covers the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[covers_keepout [$obstruction getBBox]]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend faults "routing layer [$layer getName] is open over the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_keepout [$inst getBBox]]} {
    lappend faults "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox]]} {
    lappend faults "row [$row getName] enters the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_keepout $shape]} {
        lappend faults "a wire of [$net getName] on [[$shape getTechLayer] getName] crosses the keep-out"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[in_keepout $shape]} {
        lappend faults "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}
verdict "keep-out" $faults "$::env(KEEPOUT_SIZE) x $::env(KEEPOUT_SIZE) um at the southwest corner"

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

# A level that gives BAND_EDGES has its inner edges rounded to whole rows from
# the core's bottom. Otherwise band 0 is taller than the others by the
# keep-out's area over the die width.
set links $::env(LINKS)
set core_low  [um [$core yMin]]
set core_high [um [$core yMax]]
set band_edges [string trim $::env(BAND_EDGES)]
if {$band_edges ne ""} {
  if {[llength $band_edges] != $links - 1} {
    error "check_floorplan: BAND_EDGES gives [llength $band_edges] inner edges for $links bands"
  }
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set edges [list $core_low]
  foreach y $band_edges {
    lappend edges [expr {$core_low + round(($y - $core_low) / $row_height) * $row_height}]
  }
  lappend edges $core_high
  for {set k 0} {$k < $links} {incr k} {
    if {[lindex $edges [expr {$k + 1}]] <= [lindex $edges $k]} {
      error "check_floorplan: band edges {$edges} do not rise"
    }
  }
} else {
  set extra [expr {double($::env(KEEPOUT_SIZE)) ** 2 / $die_width}]
  set band [expr {($core_high - $core_low - $extra) / $links}]
  set edges [list $core_low]
  for {set k 1} {$k < $links} {incr k} {
    lappend edges [expr {$core_low + $extra + $k * $band}]
  }
  lappend edges $core_high
}
proc band_of {y} {
  for {set k 0} {$k < $::links} {incr k} {
    if {$y < [lindex $::edges [expr {$k + 1}]]} {
      return $k
    }
  }
  return [expr {$::links - 1}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Utilization is standard-cell area over the core less macros and the
# keep-out. The target holds for the synthesized netlist and the spare cells.
# Spares are created after global placement, so their area is the level's
# SPARE_AREA, which the placed spares must then take. A level in another
# level's slot is held to the slot's limit, as the floorplan stage holds it.
# The placed cells, with scan flops, taps and buffers, are reported per band
# and may not pass the placement density anywhere.
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
  }
}
set keepout_core [expr {max(0.0, $::env(KEEPOUT_SIZE) - [um [$core xMin]]) * max(0.0, $::env(KEEPOUT_SIZE) - [um [$core yMin]])}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - $keepout_core}]

# Names are kept without escapes, to be matched with the placed cells' below.
set netlist [open $::env(NETLIST)]
set synthesized 0.0
set synthesized_cells 0
array set synthesized_name {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)} $line -> cell name]} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "check_floorplan: the netlist's cell $cell has no LEF"
    }
    set synthesized [expr {$synthesized + [area_of $master]}]
    incr synthesized_cells
    set synthesized_name([string map {\\ {}} $name]) 1
  }
}
close $netlist
if {$synthesized_cells == 0} {
  error "check_floorplan: no cell read from $::env(NETLIST)"
}

set spare_pattern [string trim $::env(SPARE_PATTERN)]
proc is_spare {name} {
  expr {$::spare_pattern ne "" && [regexp -- $::spare_pattern $name]}
}
set spare_area $::env(SPARE_AREA)
set placed_spares 0
set placed_spare_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [is_spare [$inst getName]]} {
    incr placed_spares
    set placed_spare_area [expr {$placed_spare_area + [area_of [$inst getMaster]]}]
  }
}

set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set utilization [expr {($synthesized + $spare_area) / $free_area}]
set faults {}
if {$::env(OUTLINE_RULE) eq "slot"} {
  if {100 * $utilization > $::env(SLOT_UTILIZATION_MAX)} {
    lappend faults [format "%.2f%% over the slot's %s%%" [expr {100 * $utilization}] $::env(SLOT_UTILIZATION_MAX)]
  }
} elseif {abs($utilization - $target) > 0.005} {
  lappend faults [format "%.2f%% against %.2f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}
if {$placed_spares && abs($placed_spare_area - $spare_area) > 0.05} {
  lappend faults [format "%d spare cells take %.3f um2, SPARE_AREA gives %s um2" $placed_spares $placed_spare_area $spare_area]
}
set detail [format "%.2f%% (%d cells, %.1f um2" [expr {100 * $utilization}] $synthesized_cells $synthesized]
if {$spare_area > 0} {
  append detail [format ", spares %.1f um2" $spare_area]
}
append detail [format ", over %.1f um2 free)" $free_area]
if {$::env(OUTLINE_RULE) eq "slot"} {
  append detail ", slot limit $::env(SLOT_UTILIZATION_MAX)%"
}
verdict "utilization" $faults $detail

# Placed utilization by band. With BAND_EDGES a macro or the keep-out may
# straddle two bands, and is taken from each by its overlap.
proc overlap {low high box_low box_high} {
  expr {max(0.0, min($high, $box_high) - max($low, $box_low))}
}
set core_left [um [$core xMin]]
set keepout_width [expr {max(0.0, $::env(KEEPOUT_SIZE) - $core_left)}]
array set band_cells {}
array set band_free {}
for {set k 0} {$k < $links} {incr k} {
  set low  [lindex $edges $k]
  set high [lindex $edges [expr {$k + 1}]]
  set band_cells($k) 0.0
  set band_free($k) [expr {[um [$core dx]] * ($high - $low)}]
  if {$band_edges ne ""} {
    set band_free($k) [expr {$band_free($k) - $keepout_width * [overlap $low $high $core_low $::env(KEEPOUT_SIZE)]}]
  } elseif {$k == 0} {
    set band_free($k) [expr {$band_free($k) - $keepout_core}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set k [band_of [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {![[$inst getMaster] isBlock]} {
    set band_cells($k) [expr {$band_cells($k) + [area_of [$inst getMaster]]}]
  } elseif {$band_edges eq ""} {
    set band_free($k) [expr {$band_free($k) - [area_of [$inst getMaster]]}]
  } else {
    for {set j 0} {$j < $links} {incr j} {
      set covered [overlap [lindex $edges $j] [lindex $edges [expr {$j + 1}]] [um [$box yMin]] [um [$box yMax]]]
      set band_free($j) [expr {$band_free($j) - [um [$box dx]] * $covered}]
    }
  }
}
set faults {}
set figures {}
for {set k 0} {$k < $links} {incr k} {
  set share [expr {$band_cells($k) / $band_free($k)}]
  lappend figures [format "%d: %.1f%%" $k [expr {100 * $share}]]
  if {$share > $::env(PLACE_DENSITY)} {
    lappend faults [format "band %d is %.1f%% full" $k [expr {100 * $share}]]
  }
}
if {$band_edges ne ""} {
  set shape "edges [join [lmap y $edges { format %.3f $y }]] um"
} else {
  set shape "band 0 taller by [format %.2f $extra] um"
}
verdict "placed utilization" $faults "by band [join $figures {, }], $shape"

# ------------------------------------------------------------------------------
# Link cells in bands
# ------------------------------------------------------------------------------

# Units are traced afresh, as the floorplan stage traces them. A macro or a
# cell that synthesis named belongs to the unit of its name, and every other
# cell takes the unit of the first such cell that it feeds. Buffers and tie
# cells that placement adds are traced like unnamed gates, because by their
# own names a link's repair buffers would count with the core. Spares, taps
# and end caps belong to no unit.
source $::env(PLAN)
if {![info exists plan_column_left]} {
  error "check_floorplan: $::env(PLAN) gives no plan_column_left"
}
proc unit_of {name} {
  if {[regexp $::env(CLOCK_ROOT_PATTERN) $name]} { return root }
  if {[regexp $::env(LINK_PATTERN) $name -> link]} { return $link }
  return core
}
array set unit {}
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match _* $name] || [is_spare $name]} continue
  if {[[$inst getMaster] isBlock] || [info exists synthesized_name([string map {\\ {}} $name])]} {
    set unit($name) [unit_of $name]
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set label $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[info exists unit([$source getName])] || [is_spare [$source getName]]} continue
        set unit([$source getName]) $label
        lappend next $source
      }
    }
  }
  set queue $next
}

# A link's cell is inside when its centre lies in the link's band west of the
# core column, and a core unit's cell when it lies in the column.
set column_left $plan_column_left
set faults {}
array set link_cells {}
array set link_inside {}
for {set k 0} {$k < $links} {incr k} {
  set link_cells($k) 0
  set link_inside($k) 0
}
set core_cells  0
set core_inside 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![info exists unit($name)] || $unit($name) eq "root"} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set k $unit($name)
  if {$k eq "core"} {
    incr core_cells
    if {$x >= $column_left} { incr core_inside }
  } elseif {$k >= $links} {
    lappend faults "$name belongs to link $k of $links"
  } else {
    incr link_cells($k)
    if {$y >= [lindex $edges $k] && $y < [lindex $edges [expr {$k + 1}]] && $x >= $core_left && $x < $column_left} {
      incr link_inside($k)
    }
  }
}

set share_min [string trim $::env(BAND_SHARE_MIN)]
if {$share_min ne "" && ![string is double -strict $share_min]} {
  error "check_floorplan: BAND_SHARE_MIN '$share_min' is no percentage"
}
set figures {}
for {set k 0} {$k < $links} {incr k} {
  if {$link_cells($k) == 0} {
    lappend faults "link $k has no cells"
    continue
  }
  set share [expr {100.0 * $link_inside($k) / $link_cells($k)}]
  lappend figures [format "%d: %.1f%% of %d" $k $share $link_cells($k)]
  if {$share_min ne "" && $share < $share_min} {
    lappend faults [format "link %d has %.1f%% of its %d cells in its band, under %s%%" $k $share $link_cells($k) $share_min]
  }
}
if {$core_cells == 0} {
  lappend faults "the core units have no cells"
} else {
  lappend figures [format "core %.1f%% of %d in the column" [expr {100.0 * $core_inside / $core_cells}] $core_cells]
}
set bound [expr {$share_min eq "" ? "no bound" : "at least $share_min%"}]
verdict "band shares" $faults "inside by link [join $figures {, }], $bound"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each port lies on its edge. Link k's PHY bits and lane k's output bits lie
# within band k, and the fabric clocks and the forwarded clock beside the
# keep-out.
# Band edges of the flow fall on whole rows, so a pin may stand one row off.
set beside [expr {$::env(KEEPOUT_SIZE) + 5.0}]
set row_slack 0.27
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set band ""
  if {[regexp {^phy_rx_data\[(\d+)\]$} $name -> bit]} {
    set want west
    set band [expr {$bit / 50}]
  } elseif {[regexp {^phy_rx_valid\[(\d+)\]$} $name -> bit]} {
    set want west
    set band $bit
  } elseif {[regexp {^bundle_out_data\[(\d+)\]$} $name -> bit]} {
    set want east
    set band [expr {$bit / 64}]
  } elseif {[regexp {^(rst_link_n|phy_word_clk)$} $name]} {
    set want west
  } elseif {[regexp {^(clk_fab_hi|clk_fab_lo)$} $name]} {
    set want south
  } elseif {[regexp {^(bundle_out_|cfg_|clk_core$|rst_core_n$)} $name]} {
    set want east
  } elseif {[regexp {^(link_mask|rate_sel$|scan_)} $name]} {
    set want north
  } else {
    lappend faults "$name is no port of the plan"
    continue
  }
  incr counted
  if {$side ne $want} {
    lappend faults "$name lies on the $side edge, not $want"
  }
  if {$band ne "" && ($y < [lindex $edges $band] - $row_slack || $y > [lindex $edges [expr {$band + 1}]] + $row_slack)} {
    lappend faults "$name lies in band [band_of $y], not $band"
  }
  if {$name in {clk_fab_hi clk_fab_lo} && ($x < $::env(KEEPOUT_SIZE) || $x > $beside)} {
    lappend faults "$name is not beside the keep-out (x [format %.2f $x])"
  }
  if {$name eq "phy_word_clk" && ($y < $::env(KEEPOUT_SIZE) || $y > $beside)} {
    lappend faults "$name is not beside the keep-out (y [format %.2f $y])"
  }
}
verdict "pin sides" $faults "$counted ports"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros stand R0 or MY in back-to-back pairs, each pin edge facing out with
# its hold room clear, and the pairs of links 0 and 1, and of links 2 and 3,
# abut into columns of two macros. This holds for both arrangements. In the
# staggered one the columns stand against the core's south and north edges
# and cross the band edges.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
array set pin_side {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name stands [$inst getOrient]"
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] <= $middle} { incr west } else { incr east }
  }
  if {$west && $east} {
    lappend faults "$name has pins on both vertical edges"
  }
  set pin_side($name) [expr {$west ? "west" : "east"}]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin]
        && ([$other_box xMin] == [$box xMax] || [$other_box xMax] == [$box xMin])} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend faults "$name has no partner beside it"
    continue
  }
  set partner_side [expr {[[$partner getBBox] xMin] == [$box xMax] ? "east" : "west"}]
  if {$pin_side($name) eq $partner_side} {
    lappend faults "$name faces its partner"
  }
  set room [expr {round(($::env(ROW_HALO) + 1.0) * $dbu)}]
  set front_low  [expr {$pin_side($name) eq "west" ? [$box xMin] - $room : [$box xMax]}]
  set front_high [expr {$pin_side($name) eq "west" ? [$box xMin] : [$box xMax] + $room}]
  if {$front_low < [$core xMin] || $front_high > [$core xMax]} {
    lappend faults "$name has no room in front of its pins"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] < $front_high && [$other_box xMax] > $front_low
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend faults "[$other getName] stands in front of the pins of $name"
    }
  }
  if {![regexp $::env(LINK_PATTERN) $name -> link]} {
    lappend faults "$name belongs to no link"
    continue
  }
  set neighbour [expr {$link ^ 1}]
  set stacked 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {[regexp $::env(LINK_PATTERN) [$other getName] -> other_link] && $other_link == $neighbour
        && [$other_box xMin] == [$box xMin] && ([$other_box yMin] == [$box yMax] || [$other_box yMax] == [$box yMin])} {
      set stacked 1
    }
  }
  if {!$stacked} {
    lappend faults "$name abuts no macro of link $neighbour"
  }
}
verdict "macro orientation" $faults "[llength $macros] macros, R0 or MY, pin edges facing out, $::env(MACRO_ARRANGEMENT)"

set faults {}
set shortest ""
foreach row [$block getRows] {
  set width [um [[$row getBBox] dx]]
  if {$shortest eq "" || $width < $shortest} {
    set shortest $width
  }
  if {$width < $::env(ROW_MIN_WIDTH)} {
    lappend faults "row [$row getName] is [format %.2f $width] um long"
  }
}
verdict "row length" $faults "shortest row [format %.2f $shortest] um, $::env(ROW_MIN_WIDTH) um needed for a tap"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is traced from scan_in[i] through the SI pins to scan_out[i],
# through buffers that repair may have added. Spare flops (SPARE_PATTERN) must
# stay off every chain, and they count neither as function flops nor towards
# a domain's share of chains.
array set root_domain {}
foreach pair $::env(SCAN_DOMAINS) {
  lassign [split $pair :] label root
  set root_domain($root) $label
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc domain_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL" && $iterm ne ""} {incr depth} {
    if {[$iterm getNet] eq "NULL"} break
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {[info exists ::root_domain([$source getName])]} {
      return $::root_domain([$source getName])
    }
    set iterm [expr {[regexp {^ICG} [[$source getMaster] getName]] ? [$source findITerm CLK] : [single_input $source]}]
  }
  return ""
}
proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]]}
}
proc data_source {iterm} {
  for {set depth 0} {$depth < 16 && $iterm ne ""} {incr depth} {
    if {[$iterm getNet] eq "NULL"} { return "" }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    if {[is_flop $source]} { return $source }
    if {![is_repeater $source]} { return "" }
    set iterm [single_input $source]
  }
  return ""
}
# Scan inputs and ports reached from a net through repeaters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[is_spare [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
set faults {}
array set on_chain {}
array set lengths {}
set chains {}
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$i\] drives nothing"
    continue
  }
  set net [$port getNet]
  set chain {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]} }]
    set ports [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
    if {[llength $flops] + [llength [lsearch -all -glob $ports scan_out*]] != 1} {
      lappend faults "chain $i forks or breaks after [llength $chain] flops"
      break
    }
    if {[llength $flops] == 0} {
      set end [lindex [lsearch -all -inline -glob $ports scan_out*] 0]
      break
    }
    set inst [lindex $flops 0]
    if {[info exists on_chain([$inst getName])]} {
      lappend faults "[$inst getName] is on two chains"
      break
    }
    set on_chain([$inst getName]) $i
    if {[is_spare [$inst getName]]} {
      lappend faults "[$inst getName] is a spare on chain $i"
    } else {
      lappend chain $inst
    }
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      lappend faults "chain $i stops at [$inst getName]"
      break
    }
    set net [$output getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$i\]"} {
    lappend faults "chain $i ends at $end"
  }
  if {[llength $chain] == 0} continue
  set domains [lsort -unique [lmap inst $chain { domain_of $inst }]]
  if {[llength $domains] != 1 || $domains eq ""} {
    lappend faults "chain $i crosses domains {$domains}"
  }
  set last [lindex $chain end]
  set source [data_source [$last findITerm D]]
  if {[regexp $::env(SYNC_FIRST_PATTERN) [$last getName]] || ($source ne "" && [domain_of $source] ne [domain_of $last])} {
    lappend faults "chain $i ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths([lindex $domains 0]) [llength $chain]
  lappend chains [list $i [lindex $domains 0] [llength $chain]]
}

set flop_count [llength $scan_flops]
foreach inst $scan_flops {
  if {![info exists on_chain([$inst getName])]} {
    lappend faults "[$inst getName] is on no chain"
  }
  if {[regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
    lappend faults "[$inst getName] is a reset or select synchronizer with a scan input"
  }
}
set figures {}
foreach label [lsort [array names lengths]] {
  set list $lengths($label)
  set members [tcl::mathop::+ {*}$list]
  set fair [expr {double($members) * $::env(SCAN_CHAINS) / max(1, $flop_count)}]
  if {abs([llength $list] - $fair) >= 1.0} {
    lappend faults [format "%s has %d chains for %.2f chains' worth of flops" $label [llength $list] $fair]
  }
  if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} {
    lappend faults "$label chains range from [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list] flops"
  }
  lappend figures "$label [llength $list] x [tcl::mathfunc::min {*}$list]..[tcl::mathfunc::max {*}$list]"
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  lappend faults "[llength $chains] chains traced, $::env(SCAN_CHAINS) wanted"
}
set detail "[llength $chains] chains over $flop_count flops: [join $figures {, }]"
if {$spare_pattern ne ""} {
  append detail ", spares [llength $spare_flops]"
}
verdict "scan chains" $faults $detail

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set faults {}
set tech [$db getTech]
set lowest  [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set highest [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set first   [$tech findLayer M1]
set last    [$tech findLayer M7]
if {$lowest eq "NULL" || $highest eq "NULL"} {
  lappend faults "unknown routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
  if {[$lowest getRoutingLevel] < [$first getRoutingLevel]} {
    lappend faults "signals may use $::env(MIN_ROUTING_LAYER), below M1"
  }
  if {[$highest getRoutingLevel] != [$last getRoutingLevel]} {
    lappend faults "signals may use up to $::env(MAX_ROUTING_LAYER), not M7"
  }
}
verdict "routing layers" $faults "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M1 to M7 allowed"

close $report
if {$failures} {
  error "check_floorplan: $failures targets missed"
}
puts "PASS all floorplan and scan targets"
