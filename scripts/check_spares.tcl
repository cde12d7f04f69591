# ------------------------------------------------------------------------------
# check_spares.tcl
# Spare cell clusters, ties and coverage
# ------------------------------------------------------------------------------

set failures 0
set report   [open $::env(STAGE_DIR)/check_spares.rpt w]

proc verdict {name faults detail} {
  set word [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
  if {[llength $faults]} {
    incr ::failures
  }
  foreach line [lrange $faults 0 19] {
    puts $::report "  $line"
    puts "  $line"
  }
  if {[llength $faults] > 20} {
    puts $::report "  ... [expr {[llength $faults] - 20}] more"
  }
  puts $::report [format "%-4s %-28s %s" $word $name $detail]
  puts [format "%-4s %-28s %s" $word $name $detail]
}

proc finish {} {
  set word [expr {$::failures ? "FAIL" : "PASS"}]
  puts $::report "$word check-spares"
  puts "$word check-spares"
  close $::report
  if {$::failures} {
    error "check_spares: $::failures items failed, see $::env(STAGE_DIR)/check_spares.rpt"
  }
}

proc setting {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

# ------------------------------------------------------------------------------
# Settings and database
# ------------------------------------------------------------------------------

set faults {}
foreach name {SPARE_PATTERN SPARE_CLUSTER SPARE_GRID SPARE_CORE_CLUSTERS SPARE_DISTANCE_MAX SPARE_AREA} {
  if {[setting $name] eq ""} {
    lappend faults "$name is not set"
  }
}
set pattern  [setting SPARE_PATTERN]
set grid     [setting SPARE_GRID]
set column   [setting SPARE_CORE_CLUSTERS]
set limit    [setting SPARE_DISTANCE_MAX]
set area_set [setting SPARE_AREA]
if {$grid ne "" && ([llength $grid] != 2 || ![string is integer -strict [lindex $grid 0]]
                    || ![string is integer -strict [lindex $grid 1]])} {
  lappend faults "SPARE_GRID '$grid' is not two whole numbers (columns rows)"
}
if {$column ne "" && (![string is integer -strict $column] || $column < 0)} {
  lappend faults "SPARE_CORE_CLUSTERS '$column' is not a whole number"
}
if {$limit ne "" && ![string is double -strict $limit]} {
  lappend faults "SPARE_DISTANCE_MAX '$limit' is not a number"
}
if {$area_set ne "" && ![string is double -strict $area_set]} {
  lappend faults "SPARE_AREA '$area_set' is not a number"
}
set clusters 0
if {[llength $faults] == 0} {
  set clusters [expr {[lindex $grid 0] * [lindex $grid 1] + $column}]
  if {$clusters == 0} {
    lappend faults "the settings give no cluster"
  }
}

set odb [setting CHECK_ODB]
if {$odb eq "" || ![file isfile $odb]} {
  lappend faults "no database '$odb'"
}
set kinds {}
array set wanted {}
if {[llength $faults] == 0} {
  read_db $odb
  set block [ord::get_db_block]
  set db    [$block getDb]
  set dbu   [$block getDbUnitsPerMicron]
  foreach entry [setting SPARE_CLUSTER] {
    lassign [split $entry :] name count
    if {[$db findMaster $name] eq "NULL" || ![string is integer -strict $count] || $count < 1} {
      lappend faults "'$entry' in SPARE_CLUSTER is not MASTER:COUNT of a known cell"
      continue
    }
    if {![info exists wanted($name)]} {
      lappend kinds $name
      set wanted($name) 0
    }
    incr wanted($name) $count
  }
}
verdict "settings and database" $faults "database '$odb', pattern '$pattern', grid '$grid', $clusters clusters"
if {[llength $faults]} {
  finish
}
set cluster_size [tcl::mathop::+ {*}[lmap name $kinds { set wanted($name) }]]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc has_clock {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc is_tie {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { return 0 }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$outputs > 0}
}

proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    expr {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction ? $iterm : [continue]}
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  concat $loads [lmap bterm [$net getBTerms] { string cat "port " [$bterm getName] }]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The cluster of a spare is the number that follows the pattern in its name.
proc cluster_of {name} {
  if {![regexp -indices -- $::pattern $name match]} { return "" }
  set rest [string range $name [expr {[lindex $match 1] + 1}] end]
  if {[regexp {^(\d+)_} $rest -> number]} { return [scan $number %d] }
  return ""
}

# ------------------------------------------------------------------------------
# Planted faults for the self-test
# ------------------------------------------------------------------------------

# With CHECK_SPARES_PLANT set, one fault is planted in cluster 00 and the copy
# is written to the stage folder, without a check. dont_touch is lifted where
# the database would refuse the edit.
set plant [setting CHECK_SPARES_PLANT]
if {$plant ne ""} {
  set members {}
  foreach inst [$block getInsts] {
    if {[cluster_of [$inst getName]] eq "0"} {
      lappend members $inst
    }
  }
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  set flop ""
  set gate ""
  foreach inst $members {
    set master [$inst getMaster]
    if {[has_clock $master] && $flop eq ""} { set flop $inst }
    if {![has_clock $master] && ![is_tie $master] && $gate eq ""} { set gate $inst }
  }
  if {$flop eq "" || $gate eq ""} {
    error "check_spares: cluster 00 has no spare flop and gate to plant a fault in"
  }
  switch -- $plant {
    removed {
      set tie_net [[lindex [signal_iterms $gate INPUT] 0] getNet]
      $tie_net setDoNotTouch 0
      $gate setDoNotTouch 0
      odb::dbInst_destroy $gate
      $tie_net setDoNotTouch 1
    }
    placed {
      $gate setPlacementStatus PLACED
    }
    moved {
      set core [$block getCoreArea]
      set left   [tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] xMin }]]
      set bottom [tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] yMin }]]
      set shift_x [expr {[$core xMax] - 10 * $dbu - $left}]
      set shift_y [expr {[$core yMax] - 5 * $dbu - $bottom}]
      foreach inst $members {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
        $inst setPlacementStatus LOCKED
      }
    }
    touched {
      $flop setDoNotTouch 1
    }
    scan {
      set scan_enable [$block findNet scan_en]
      set tie_net [[$flop findITerm SE] getNet]
      $tie_net setDoNotTouch 0
      [$flop findITerm SE] connect $scan_enable
      $tie_net setDoNotTouch 1
    }
    default {
      error "check_spares: no fault '$plant' to plant"
    }
  }
  write_db $::env(STAGE_DIR)/planted.odb
  puts "check_spares: $plant planted in cluster 00"
  close $report
  exit 0
}

# ------------------------------------------------------------------------------
# Spares by kind
# ------------------------------------------------------------------------------

array set found {}
array set cluster_cells {}
set spares {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp -- $pattern $name]} continue
  lappend spares $inst
  incr found([[$inst getMaster] getName])
  set number [cluster_of $name]
  if {$number eq ""} {
    lappend unnamed "$name names no cluster"
  } else {
    lappend cluster_cells($number) $inst
  }
}

set faults $unnamed
set counts {}
foreach name [lsort [array names found]] {
  if {![info exists wanted($name)]} {
    lappend faults "$found($name) spares of $name, which SPARE_CLUSTER does not list"
  }
}
foreach name $kinds {
  set expected [expr {$wanted($name) * $clusters}]
  set count [expr {[info exists found($name)] ? $found($name) : 0}]
  if {$count != $expected} {
    lappend faults "$count of $name, $expected expected"
  }
  lappend counts "[lindex [split $name _] 0] $count"
}
puts $report "  by kind: [join $counts {, }]"
verdict "spare count" $faults \
  "[llength $spares] spares of [llength [array names found]] kinds, [expr {$cluster_size * $clusters}] expected ($clusters clusters of $cluster_size)"

# ------------------------------------------------------------------------------
# Placement status and dont_touch
# ------------------------------------------------------------------------------

# The database's LOCKED status is the one that DEF writes as FIXED.
set faults {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
}
verdict "fixed" $faults "[expr {[llength $spares] - [llength $faults]}] of [llength $spares] spares fixed"

# A flop under dont_touch stops the clock tree builder, so only the other
# spares and the tie nets carry it.
set faults {}
set flops {}
set tie_nets {}
set cells_set 0
set nets_set 0
set flops_free 0
foreach inst $spares {
  set master [$inst getMaster]
  set touch [$inst isDoNotTouch]
  if {[has_clock $master]} {
    lappend flops $inst
    if {$touch} {
      lappend faults "flop [$inst getName] is dont_touch"
    } else {
      incr flops_free
    }
  } elseif {$touch} {
    incr cells_set
  } else {
    lappend faults "[$inst getName] is not dont_touch"
  }
  if {[is_tie $master]} {
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend tie_nets $net
      if {[$net isDoNotTouch]} {
        incr nets_set
      } else {
        lappend faults "tie net [$net getName] is not dont_touch"
      }
    }
  }
}
verdict "dont_touch" $faults [format "set on %d of %d cells and %d of %d tie nets, unset on %d of %d flops" \
  $cells_set [expr {[llength $spares] - [llength $flops]}] $nets_set [llength $tie_nets] $flops_free [llength $flops]]

# ------------------------------------------------------------------------------
# Ties and outputs
# ------------------------------------------------------------------------------

proc tie_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  set source [$driver getInst]
  if {![is_tie [$source getMaster]] || ![regexp -- $::pattern [$source getName]]} { return "" }
  return $source
}

set faults {}
set tied 0
foreach inst $spares {
  set cluster [cluster_of [$inst getName]]
  foreach iterm [signal_iterms $inst INPUT] {
    set source [tie_source $iterm]
    if {$source eq ""} {
      set net [$iterm getNet]
      lappend faults "[pin_name $iterm] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a spare tie cell"
    } elseif {[cluster_of [$source getName]] ne $cluster} {
      lappend faults "[pin_name $iterm] is tied by [$source getName] of another cluster"
    } else {
      incr tied
    }
  }
}
verdict "inputs tied" $faults "$tied spare inputs on a tie cell of their cluster"

set faults {}
set outputs 0
foreach inst $spares {
  set cluster [cluster_of [$inst getName]]
  set tie [is_tie [$inst getMaster]]
  foreach iterm [signal_iterms $inst OUTPUT] {
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [loads_of $net] {
      if {[string match "port *" $load]} {
        lappend faults "[pin_name $iterm] drives $load"
      } elseif {!$tie || [cluster_of [[$load getInst] getName]] ne $cluster} {
        lappend faults "[pin_name $iterm] drives [pin_name $load]"
      }
    }
  }
}
verdict "outputs free" $faults "[llength $faults] of $outputs spare outputs drive logic, the tie nets aside"

# Clock, scan and data pins of a spare flop all sit on its cluster's tie net.
set faults {}
set loose 0
foreach inst $flops {
  set before [llength $faults]
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend faults "[pin_name $iterm] is on clock net [$net getName]"
    } elseif {[tie_source $iterm] eq ""} {
      lappend faults "[pin_name $iterm] is not tied"
    }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [loads_of $net]]} {
      lappend faults "[pin_name $iterm] drives [$net getName]"
    }
  }
  if {[llength $faults] > $before} {
    incr loose
  }
}
verdict "flops off clock and scan" $faults \
  "[expr {[llength $flops] - $loose}] of [llength $flops] spare flops with every input tied and no load"

set faults {}
set supplies 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supplies
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[pin_name $iterm] is not on a $type net"
    }
  }
}
verdict "supply pins" $faults "$supplies spare supply pins"

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

set listed 0.0
foreach name $kinds {
  set listed [expr {$listed + $wanted($name) * $clusters * [area_of [$db findMaster $name]]}]
}
set placed 0.0
foreach inst $spares {
  set placed [expr {$placed + [area_of [$inst getMaster]]}]
}
set faults {}
if {abs($area_set - $listed) > 0.01} {
  lappend faults [format "SPARE_AREA %.3f um2, the spare list %.4f um2" $area_set $listed]
}
verdict "spare area" $faults [format "SPARE_AREA %.3f um2, list %.4f um2, placed spares %.4f um2" $area_set $listed $placed]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set centres {}
set faults {}
for {set number 0} {$number < $clusters} {incr number} {
  if {![info exists cluster_cells($number)]} {
    lappend faults "cluster $number has no cell"
  }
}
foreach number [lsort -integer [array names cluster_cells]] {
  array unset have
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach inst $cluster_cells($number) {
    incr have([[$inst getMaster] getName])
    set box [$inst getBBox]
    set left   [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right  [expr {max($right, [$box xMax])}]
    set top    [expr {max($top, [$box yMax])}]
  }
  set missing [lmap name $kinds { expr {[info exists have($name)] ? [continue] : [lindex [split $name _] 0]} }]
  set x [expr {($left + $right) / 2.0}]
  set y [expr {($bottom + $top) / 2.0}]
  set order [concat $kinds [lmap name [lsort [array names have]] { expr {$name in $kinds ? [continue] : $name} }]]
  set contents [lmap name $order { expr {[info exists have($name)] ? "[lindex [split $name _] 0] $have($name)" : [continue]} }]
  puts $report [format "  cluster %02d centre (%.3f, %.3f) box %.3f x %.3f um, %d cells: %s" $number [um $x] [um $y] \
    [um [expr {$right - $left}]] [um [expr {$top - $bottom}]] [llength $cluster_cells($number)] [join $contents {, }]]
  if {[llength $missing]} {
    lappend faults [format "cluster %02d lacks %s" $number [join $missing {, }]]
  } else {
    lappend centres [list $number $x $y]
  }
}
verdict "complete clusters" $faults "[llength $centres] of $clusters clusters hold one of each kind"

# Every register of the function, its centre to the nearest complete cluster
set far {}
set registers 0
set worst ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^ICG} [$master getName]] || ![has_clock $master]} continue
  if {[regexp -- $pattern [$inst getName]]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centre $centres {
    lassign $centre number cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $number]
    }
  }
  if {$nearest eq ""} break
  lassign $nearest distance number
  if {[um $distance] > $limit} {
    lappend far [list $distance [format "%s at (%.3f, %.3f) is %.3f um from cluster %02d" \
      [$inst getName] [um $x] [um $y] [um $distance] $number]]
  }
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance $number [$inst getName] $x $y]
  }
}
set faults [lmap entry [lsort -real -decreasing -index 0 $far] { lindex $entry 1 }]
if {[llength $centres] == 0} {
  lappend faults "no complete cluster"
}
if {$registers == 0} {
  lappend faults "no register found"
}
if {$worst ne ""} {
  lassign $worst distance number name x y
  puts $report [format "  worst register %s at (%.3f, %.3f), %.3f um from cluster %02d" $name [um $x] [um $y] [um $distance] $number]
  set detail [format "%d registers, worst %.3f um (limit %s um, Manhattan)" $registers [um $distance] $limit]
} else {
  set detail "$registers registers, no distance"
}
verdict "distance" $faults $detail

finish
