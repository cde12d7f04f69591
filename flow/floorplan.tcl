# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks and the southwest keep-out
# ------------------------------------------------------------------------------

source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Synthesized size
# ------------------------------------------------------------------------------

set cell_count   0
set cell_area    0.0
set logic_count  0
set logic_area   0.0
set macro_count  0
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(BUFx|TIE)} [$master getName]]} {
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
  }
}
if {$cell_count == 0 || $macro_count == 0} {
  error "floorplan: netlist holds $cell_count cells and $macro_count macros"
}

set report [open $::env(STAGE_DIR)/synth_size.rpt w]
puts $report [format "%-34s %8d %12.1f" "standard cells" $cell_count $cell_area]
puts $report [format "%-34s %8d %12.1f" "without buffers and tie cells" $logic_count $logic_area]
puts $report [format "%-34s %8d %12.1f" "macros" $macro_count $macro_area]

# Spare cells are created after global placement, so their area, derived
# from the level's spare list, is added to the netlist's here.
set spare_area $::env(SPARE_AREA)
if {$spare_area > 0} {
  puts $report [format "%-34s %8s %12.1f" "spare cells, from the spare list" "" $spare_area]
  set cell_area [expr {$cell_area + $spare_area}]
}
close $report

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The free core area is the core less macros and the keep-out's part of the
# core, and it must hold the cells at the target utilization:
#   (W - 2m) (A W - 2m) - macros - (K - m)^2 = cells / U
#   A W^2 - 2m (1 + A) W + 4m^2 - C = 0,  C = macros + (K - m)^2 + cells / U
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set keepout     $::env(KEEPOUT_SIZE)
set needed [expr {$macro_area + ($keepout - $margin) ** 2 + $cell_area / $utilization}]
set half_b [expr {$margin * (1 + $aspect)}]
set width  [expr {($half_b + sqrt($half_b ** 2 - $aspect * (4 * $margin ** 2 - $needed))) / $aspect}]

# Round the core up to whole sites and rows, keeping the die's aspect.
foreach library [[$block getDb] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set sites       [expr {int(ceil(($width - 2 * $margin) / $site_width))}]
set die_width   [expr {$sites * $site_width + 2 * $margin}]
set rows        [expr {int(round(($aspect * $die_width - 2 * $margin) / $row_height))}]
set die_height  [expr {$rows * $row_height + 2 * $margin}]

# The outline is frozen with the netlist. A netlist that rounds to another
# outline at the same utilization stops here, because the macro, pin and grid
# plans are drawn for the frozen one.
set frozen_width  $::env(DIE_WIDTH)
set frozen_height $::env(DIE_HEIGHT)
set free_area [expr {($frozen_width - 2 * $margin) * ($frozen_height - 2 * $margin) - $macro_area - ($keepout - $margin) ** 2}]
puts [format "floorplan: netlist needs %.3f x %.3f um at %.1f%%, %.2f%% in the frozen %.3f x %.3f um" \
  $die_width $die_height $::env(CORE_UTILIZATION) [expr {100.0 * $cell_area / $free_area}] $frozen_width $frozen_height]
if {$::env(OUTLINE_RULE) eq "slot"} {
  # A level laid out in another level's slot takes that outline as it is, and
  # its netlist must fit there under the slot's utilization limit.
  set slot_utilization [expr {100.0 * $cell_area / $free_area}]
  if {$slot_utilization > $::env(SLOT_UTILIZATION_MAX)} {
    error [format "floorplan: the netlist fills %.2f%% of the slot, over %s%%" \
      $slot_utilization $::env(SLOT_UTILIZATION_MAX)]
  }
  set die_width  $frozen_width
  set die_height $frozen_height
} elseif {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
  error [format "floorplan: the netlist needs a %.3f x %.3f um outline, not the frozen %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}
set core_box    [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The PLL loop filter takes the southwest corner on every layer, so rows are
# cut back to its east edge and no routing layer may cross it.
set keepout_dbu [expr {round($keepout * $dbu)}]
set tech [[$block getDb] getTech]
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 $keepout_dbu $keepout_dbu
  }
}

set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} continue
  set origin_x [expr {[$box xMin] + int(ceil(double($keepout_dbu - [$box xMin]) / $site_dbu)) * $site_dbu}]
  set count [expr {([$box xMax] - $origin_x) / $site_dbu}]
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $y $orient HORIZONTAL $count $site_dbu
}

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

proc microns {values} {
  lmap value $values { format %.3f $value }
}

# Four link bands from south to north. Band 0 is taller by the keep-out's area
# over the die width, and a core column of its own utilization runs up the
# east edge. Band edges fall on row boundaries.
set core_low  [lindex $core_box 1]
set core_high [lindex $core_box 3]
set links     $::env(LINKS)
set extra     [expr {$keepout * $keepout / $die_width}]
set band      [expr {($core_high - $core_low - $extra) / $links}]
set inner     {}
for {set k 1} {$k < $links} {incr k} {
  lappend inner [expr {$core_low + $extra + $k * $band}]
}

# A level may give the inner band edges itself (BAND_EDGES, in um).
if {$::env(BAND_EDGES) ne ""} {
  set inner $::env(BAND_EDGES)
  if {[llength $inner] != $links - 1} {
    error "floorplan: BAND_EDGES gives [llength $inner] inner edges for $links bands"
  }
}
set edges [list $core_low]
foreach y $inner {
  lappend edges [expr {$core_low + round(($y - $core_low) / $row_height) * $row_height}]
}
lappend edges $core_high
for {set k 0} {$k < $links} {incr k} {
  if {[lindex $edges [expr {$k + 1}]] <= [lindex $edges $k]} {
    error "floorplan: band edges [microns $edges] do not rise"
  }
}

# ------------------------------------------------------------------------------
# Area by unit
# ------------------------------------------------------------------------------

# Only registers and placed cells keep their hierarchical names, so each
# unnamed gate is given the unit of the first named cell that it feeds. The
# core column is sized from the core units' area, and the macro stage places
# the delay lines by the share of the units ahead of them.
set west_pattern "\\.([join $::env(WEST_UNITS) |])\\."
proc unit_of {name} {
  if {[regexp $::env(CLOCK_ROOT_PATTERN) $name]} { return root }
  if {![regexp $::env(LINK_PATTERN) $name]} { return core }
  if {[regexp $::west_pattern $name]} { return west }
  return link
}
array set unit {}
set queue {}
foreach inst [$block getInsts] {
  if {![string match _* [$inst getName]]} {
    set unit([$inst getName]) [unit_of [$inst getName]]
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
        if {[info exists unit([$source getName])]} continue
        set unit([$source getName]) $label
        lappend next $source
      }
    }
  }
  set queue $next
}

array set unit_area {west 0.0 link 0.0 core 0.0 root 0.0 none 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set label [expr {[info exists unit([$inst getName])] ? $unit([$inst getName]) : "none"}]
  set unit_area($label) [expr {$unit_area($label) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area $unit_area(core)
set column [expr {$core_area / $utilization / ($core_high - $core_low)}]
if {$column < $::env(CORE_COLUMN_MIN)} {
  set column $::env(CORE_COLUMN_MIN)
}
set column_left [expr {[lindex $core_box 2] - round($column / $site_width) * $site_width}]

set entries [list \
  plan_die         "{[microns [list 0 0 $die_width $die_height]]}" \
  plan_core        "{[microns $core_box]}" \
  plan_keepout     "{[microns [list 0 0 $keepout $keepout]]}" \
  plan_band_edges  "{[microns $edges]}" \
  plan_column_left [microns $column_left] \
  plan_cell_area   [microns $cell_area]]
foreach label {west link core root none} {
  lappend entries plan_area_$label [microns $unit_area($label)]
}
set plan [open $::env(STAGE_DIR)/plan.tcl w]
foreach {name value} $entries {
  puts $plan [format "set %-17s %s" $name $value]
}
close $plan

puts [format "floorplan: die %.3f x %.3f um, %d rows, band edges %s, core column from x %.3f" \
  $die_width $die_height $rows [microns $edges] $column_left]

save_stage floorplan
