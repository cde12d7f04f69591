# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for metal-only changes
# ------------------------------------------------------------------------------

if {![info exists ::env(SPARE_CLUSTER)] || [string trim $::env(SPARE_CLUSTER)] eq ""} {
  return
}
source $::env(PLAN)

# This runs in the placement script's scope, after the scan stitch, so the
# names that the procedures share carry a spare_ prefix to keep clear of the
# stitch's variables.
set block [ord::get_db_block]
set db    [$block getDb]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

proc spare_has_clock {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc spare_signal_pins {master direction} {
  lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction ? [$mterm getName] : [continue]}
  }
}

set spare_cells {}
set tie_low ""
foreach entry $::env(SPARE_CLUSTER) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
    error "spares: '$entry' is not MASTER:COUNT of a known cell"
  }
  set kind [lindex [split $name _] 0]
  for {set n 0} {$n < $count} {incr n} {
    lappend spare_cells [list $master ${kind}_$n]
  }
  if {$tie_low eq "" && [regexp {^TIELO} $name]} {
    set tie_low ${kind}_0
  }
}
if {$tie_low eq ""} {
  error "spares: SPARE_CLUSTER holds no TIELO cell to tie the spares' inputs"
}

# ------------------------------------------------------------------------------
# Cluster shape
# ------------------------------------------------------------------------------

# The cells are packed widest first into a block of three rows, as narrow as
# the packing allows.
set spare_rows   3
set first_row    [lindex [$block getRows] 0]
set spare_site   [[$first_row getSite] getWidth]
set spare_pitch  [[$first_row getSite] getHeight]
set spare_origin [[$first_row getBBox] xMin]

set total 0
set widths {}
foreach cell $spare_cells {
  set width [expr {[[lindex $cell 0] getWidth] / $spare_site}]
  lappend widths [list $width $cell]
  incr total $width
}
set widths [lsort -integer -decreasing -index 0 $widths]

for {set span [expr {($total + $spare_rows - 1) / $spare_rows}]} {1} {incr span} {
  set fill [lrepeat $spare_rows 0]
  set slots {}
  foreach entry $widths {
    lassign $entry width cell
    set row [lsearch -exact -integer [lmap used $fill { expr {$used + $width <= $span} }] 1]
    if {$row < 0} break
    lappend slots [list $cell $row [lindex $fill $row]]
    lset fill $row [expr {[lindex $fill $row] + $width}]
  }
  if {[llength $slots] == [llength $spare_cells]} break
}
set spare_span [expr {$span * $spare_site}]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Macros with their halo, placement blockages (keep-out and hold rooms) and
# fixed or firm cells are taken. Cells that are only placed are not, since
# detailed placement moves them off the spares.
array set spare_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] - $spare_origin) % $spare_site} {
    error "spares: row [$row getName] is off the common site grid"
  }
  lappend spare_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_levels [lsort -integer [array names spare_segments]]

set obstacles {}
set halo [expr {round($::env(ROW_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_cut {intervals left right} {
  set kept {}
  foreach interval $intervals {
    lassign $interval low high
    if {$right <= $low || $left >= $high} {
      lappend kept $interval
      continue
    }
    if {$left > $low} { lappend kept [list $low $left] }
    if {$right < $high} { lappend kept [list $right $high] }
  }
  return $kept
}

proc spare_take {box} {
  lassign $box left bottom right top
  foreach y $::spare_levels {
    if {$y >= $top || $y + $::spare_pitch <= $bottom} continue
    set ::spare_free($y) [spare_cut $::spare_free($y) $left $right]
  }
}

array set spare_free {}
foreach y $spare_levels {
  set spare_free($y) [lmap segment $spare_segments($y) { lrange $segment 0 1 }]
}
foreach box $obstacles {
  spare_take $box
}

# Intervals free in every row of a block, on whole sites
proc spare_common {y} {
  set common [list [list -1e12 1e12]]
  for {set r 0} {$r < $::spare_rows} {incr r} {
    set level [expr {$y + $r * $::spare_pitch}]
    if {![info exists ::spare_free($level)]} { return {} }
    set next {}
    foreach a $common {
      foreach b $::spare_free($level) {
        set low  [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$high > $low} { lappend next [list $low $high] }
      }
    }
    set common $next
  }
  lmap interval $common {
    lassign $interval low high
    set low  [expr {$::spare_origin + (($low - $::spare_origin + $::spare_site - 1) / $::spare_site) * $::spare_site}]
    set high [expr {$::spare_origin + (($high - $::spare_origin) / $::spare_site) * $::spare_site}]
    expr {$high - $low >= $::spare_span ? [list $low $high] : [continue]}
  }
}

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

lassign $plan_core core_left core_bottom core_right core_top
lassign $::env(SPARE_GRID) columns grid_rows
set centres {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend centres [list [expr {$core_left + ($i + 0.5) / $columns * ($plan_column_left - $core_left)}] \
                          [expr {$core_bottom + ($j + 0.5) / $grid_rows * ($core_top - $core_bottom)}]]
  }
}
set column_clusters $::env(SPARE_CORE_CLUSTERS)
for {set k 0} {$k < $column_clusters} {incr k} {
  lappend centres [list [expr {($plan_column_left + $core_right) / 2.0}] \
                        [expr {$core_bottom + ($k + 0.5) / $column_clusters * ($core_top - $core_bottom)}]]
}

# ------------------------------------------------------------------------------
# Placement and ties
# ------------------------------------------------------------------------------

# The block nearest each grid point, by Manhattan distance between centres,
# which finds free rows around a macro or the keep-out too.
set cluster_height [expr {$spare_rows * $spare_pitch}]
set placed_count 0
set index 0
foreach centre $centres {
  set label [format %02d $index]
  set target_x [expr {round([lindex $centre 0] * $dbu)}]
  set target_y [expr {round([lindex $centre 1] * $dbu)}]
  set best ""
  foreach y $spare_levels {
    set rise [expr {abs($y + $cluster_height / 2 - $target_y)}]
    if {$best ne "" && $rise >= [lindex $best 0]} continue
    foreach interval [spare_common $y] {
      lassign $interval low high
      set x [expr {min(max($target_x - $spare_span / 2, $low), $high - $spare_span)}]
      set x [expr {$spare_origin + (($x - $spare_origin) / $spare_site) * $spare_site}]
      set distance [expr {$rise + abs($x + $spare_span / 2 - $target_x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free block of $spare_rows rows by [expr {double($spare_span) / $dbu}] um for cluster $label"
  }
  lassign $best distance left bottom

  # The database's LOCKED status is the one that DEF writes as FIXED.
  array unset spare_members
  foreach slot $slots {
    lassign $slot cell row offset
    lassign $cell master suffix
    set y [expr {$bottom + $row * $spare_pitch}]
    set x [expr {$left + $offset * $spare_site}]
    set orient ""
    foreach segment $spare_segments($y) {
      if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { set orient [lindex $segment 2] }
    }
    set inst [odb::dbInst_create $block $master spare_${label}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set spare_members($suffix) $inst
    incr placed_count
  }
  spare_take [list $left $bottom [expr {$left + $spare_span}] [expr {$bottom + $cluster_height}]]

  # One tie-low cell holds every input of the cluster, clock, scan and data
  # pins of the flops included, so that no spare joins a clock tree or chain.
  set tie_net [odb::dbNet_create $block spare_${label}_tie_lo]
  set tie_inst $spare_members($tie_low)
  [$tie_inst findITerm [lindex [spare_signal_pins [$tie_inst getMaster] OUTPUT] 0]] connect $tie_net
  foreach suffix [lsort [array names spare_members]] {
    set inst $spare_members($suffix)
    foreach pin [spare_signal_pins [$inst getMaster] INPUT] {
      [$inst findITerm $pin] connect $tie_net
    }
  }

  # Repair must neither size, buffer nor remove a spare, but the flops stay
  # free of dont_touch, which the clock tree builder refuses on a register.
  foreach suffix [array names spare_members] {
    set inst $spare_members($suffix)
    if {![spare_has_clock [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  puts [format "spares: cluster %s at (%.3f, %.3f), %d rows of %.3f um, %.3f um from its grid point" \
    $label [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $spare_rows \
    [expr {double($spare_span) / $dbu}] [expr {double($distance) / $dbu}]]
  incr index
}
global_connect

puts "spares: $placed_count cells in [llength $centres] clusters of [llength $spare_cells]"
