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
set used_list [setting SPARE_USED_LIST]
set eco       [expr {$used_list ne ""}]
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

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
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

# Written with if rather than expr, which would turn a net named like a
# number into that number
proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "-" }
  return [$net getName]
}

proc tie_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  set source [$driver getInst]
  if {![is_tie [$source getMaster]] || ![regexp -- $::pattern [$source getName]]} { return "" }
  return $source
}

# The cluster of a spare is the number that follows the pattern in its name.
proc cluster_of {name} {
  if {![regexp -indices -- $::pattern $name match]} { return "" }
  set rest [string range $name [expr {[lindex $match 1] + 1}] end]
  if {[regexp {^(\d+)_} $rest -> number]} { return [scan $number %d] }
  return ""
}

# Loads that put a spare's output to use: any but the inputs of free spares
proc live_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  lmap load [loads_of $net] {
    if {[string match "port *" $load]} { set load } else {
      set name [[$load getInst] getName]
      expr {[regexp -- $::pattern $name] && ![info exists ::used($name)] ? [continue] : [pin_name $load]}
    }
  }
}

# How a spare differs from its state as placed: every input on its cluster's
# TIELO net and no output on a net, but for the TIELO cell itself, whose net
# may reach only spares of its cluster.
proc changes {inst} {
  set name    [$inst getName]
  set cluster [cluster_of $name]
  set low     ""
  if {[info exists ::low_nets($cluster)]} {
    set low $::low_nets($cluster)
  }
  set differences {}
  foreach iterm [signal_iterms $inst INPUT] {
    set net [net_name $iterm]
    if {$low eq "" || $net ne $low} {
      lappend differences "[[$iterm getMTerm] getName] on $net"
    }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    set net [net_name $iterm]
    if {$net eq "-"} continue
    if {$net ne $low || $::low_cells($cluster) ne $name} {
      lappend differences "[[$iterm getMTerm] getName] on $net"
      continue
    }
    foreach load [loads_of [$iterm getNet]] {
      if {[string match "port *" $load] || [cluster_of [[$load getInst] getName]] ne $cluster} {
        lappend differences "[[$iterm getMTerm] getName] drives [expr {[string match "port *" $load] ? $load : [pin_name $load]}]"
      }
    }
  }
  return $differences
}

# A used spare that the edit missed has every input on a tie net and no
# output that reaches logic.
proc still_tied {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    if {[tie_source $iterm] eq ""} { return 0 }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[llength [live_loads $iterm]]} { return 0 }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

array set found {}
array set cluster_cells {}
array set low_nets {}
array set low_cells {}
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
  if {$number ne "" && [regexp {^TIELO} [[$inst getMaster] getName]]} {
    set low_cells($number) $name
    set low_nets($number) [net_name [lindex [signal_iterms $inst OUTPUT] 0]]
  }
}

# ------------------------------------------------------------------------------
# Used spares of an ECO
# ------------------------------------------------------------------------------

# SPARE_USED_LIST names the list of the spares that a metal-only ECO uses,
# one line per signal pin: instance, pin and net, with '#' starting a comment.
# A net of '-' stands for an output left open. The fields are split on white
# space, never as Tcl lists, to keep the backslashes of escaped net names.
array set used {}
array set listed_net {}
set list_lines {}
if {$eco} {
  set faults {}
  set pins 0
  set readable [expr {[file isfile $used_list] && ![catch {open $used_list} file]}]
  if {!$readable} {
    lappend faults "no used list '$used_list'"
  } else {
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      lappend list_lines $line
      set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
      if {[llength $fields] == 0} continue
      if {[llength $fields] != 3} {
        lappend faults "line $number '[string trim $line]' is not instance, pin and net"
        continue
      }
      lassign $fields name pin net
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "line $number: no instance $name"
        continue
      }
      if {![regexp -- $pattern $name]} {
        lappend faults "line $number: $name is not a spare"
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend faults "line $number: $name has no signal pin $pin"
        continue
      }
      if {[info exists listed_net($name/$pin)]} {
        lappend faults "line $number: $name $pin is listed again"
        continue
      }
      set listed_net($name/$pin) $net
      set used($name) $inst
      incr pins
    }
    close $file
    if {[array size used] == 0} {
      lappend faults "the list names no spare"
    }
  }
  foreach name [lsort [array names used]] {
    set number [cluster_of $name]
    if {$number ne ""} {
      set number [format %02d $number]
    }
    lappend by_cluster($number) $name
  }
  foreach number [lsort [array names by_cluster]] {
    puts $report "  used in cluster $number: [join $by_cluster($number) {, }]"
  }
  verdict "used list" $faults [expr {$readable ? "'$used_list', $pins pins of [array size used] spares" : "'$used_list' not read"}]
  if {!$readable} {
    finish
  }
}
set free [lmap inst $spares { expr {[info exists used([$inst getName])] ? [continue] : $inst} }]

# ------------------------------------------------------------------------------
# Planted faults for the self-test
# ------------------------------------------------------------------------------

# With CHECK_SPARES_PLANT set, one fault is planted in cluster 00 and the copy
# is written to the stage folder, without a check. dont_touch is lifted where
# the database would refuse the edit. At an ECO level the fault goes into a
# free spare, and the faults of the used list go into a copy of the list.
set plant [setting CHECK_SPARES_PLANT]
if {$plant in {unlisted tied garbled}} {
  if {!$eco} {
    error "check_spares: '$plant' is planted in a used list, and SPARE_USED_LIST is not set"
  }
  set listed [lsort [array names used]]
  set by_name [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
  set lines $list_lines
  switch -- $plant {
    unlisted {
      set gone [lindex [lmap name $listed { expr {[llength [changes $used($name)]] ? $name : [continue]} }] 0]
      if {$gone eq ""} {
        error "check_spares: the list names no connected spare to leave off"
      }
      set lines [lmap line $lines { expr {[lindex [regexp -all -inline {\S+} $line] 0] eq $gone ? [continue] : $line} }]
    }
    tied {
      set spare ""
      foreach inst $by_name {
        set master [$inst getMaster]
        if {![has_clock $master] && ![is_tie $master] && [llength [changes $inst]] == 0} {
          set spare $inst
          break
        }
      }
      if {$spare eq ""} {
        error "check_spares: no free gate left to list"
      }
      foreach iterm [concat [signal_iterms $spare INPUT] [signal_iterms $spare OUTPUT]] {
        lappend lines "[$spare getName] [[$iterm getMTerm] getName] [net_name $iterm]"
      }
    }
    garbled {
      set register ""
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp -- $pattern [$inst getName]] && ![$master isBlock] && [has_clock $master]} {
          set register $inst
          break
        }
      }
      set first [lindex $listed 0]
      set iterm [lindex [signal_iterms $register INPUT] 0]
      lappend lines "$first [[[lindex [signal_pins $used($first)] 0] getMTerm] getName]" \
        "${first}_absent A [net_name $iterm]" \
        "[$register getName] [[$iterm getMTerm] getName] [net_name $iterm]"
    }
  }
  set file [open $::env(STAGE_DIR)/planted_list.txt w]
  puts $file [join $lines \n]
  close $file
  puts "check_spares: $plant planted in the used list"
  close $report
  exit 0
}
if {$plant ne ""} {
  set members {}
  foreach inst $free {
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
if {$eco} {
  array set used_kind {}
  foreach name [array names used] {
    incr used_kind([[$used($name) getMaster] getName])
  }
  puts $report "  used by kind: [join [lmap name $kinds { expr {[info exists used_kind($name)] ? "[lindex [split $name _] 0] $used_kind($name)" : [continue]} }] {, }]"
}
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
# spares and the tie nets carry it. After an ECO the used spares are not
# judged, and every tie net, any new one included, must carry it again.
set faults {}
set flops {}
set tie_nets {}
set cells_set 0
set nets_set 0
set flops_free 0
set unjudged 0
foreach inst $spares {
  set master [$inst getMaster]
  set touch [$inst isDoNotTouch]
  if {[info exists used([$inst getName])]} {
    incr unjudged
  } elseif {[has_clock $master]} {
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
if {$eco} {
  set detail [format "set on %d of %d free cells and %d of %d tie nets, unset on %d of %d free flops, %d used spares not judged" \
    $cells_set [expr {[llength $free] - [llength $flops]}] $nets_set [llength $tie_nets] $flops_free [llength $flops] $unjudged]
} else {
  set detail [format "set on %d of %d cells and %d of %d tie nets, unset on %d of %d flops" \
    $cells_set [expr {[llength $spares] - [llength $flops]}] $nets_set [llength $tie_nets] $flops_free [llength $flops]]
}
verdict "dont_touch" $faults $detail

# ------------------------------------------------------------------------------
# Ties and outputs
# ------------------------------------------------------------------------------

set faults {}
set tied 0
foreach inst $free {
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

# A used input may stay on a tie net, of its own cluster, and any other net
# it is moved to must have a driver.
set used_tied 0
foreach name [lsort [array names used]] {
  set cluster [cluster_of $name]
  foreach iterm [signal_iterms $used($name) INPUT] {
    set net [$iterm getNet]
    set source [tie_source $iterm]
    if {$net eq "NULL"} {
      lappend faults "[pin_name $iterm] of a used spare is on no net"
    } elseif {$source ne "" && [cluster_of [$source getName]] ne $cluster} {
      lappend faults "[pin_name $iterm] of a used spare is tied by [$source getName] of another cluster"
    } elseif {$source ne ""} {
      incr used_tied
    } elseif {[driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
      lappend faults "[pin_name $iterm] of a used spare is on [$net getName], which nothing drives"
    }
  }
}
if {$eco} {
  verdict "inputs tied" $faults "$tied free spare inputs and $used_tied used ones on a tie cell of their cluster"
} else {
  verdict "inputs tied" $faults "$tied spare inputs on a tie cell of their cluster"
}

set faults {}
set outputs 0
foreach inst $free {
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
verdict "outputs free" $faults "[llength $faults] of $outputs [expr {$eco ? "free " : ""}]spare outputs drive logic, the tie nets aside"

# Clock, scan and data pins of a spare flop all sit on its cluster's tie net.
# After an ECO the used flops are clock sinks and on a scan chain, so only the
# free ones are judged.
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
  "[expr {[llength $flops] - $loose}] of [llength $flops] [expr {$eco ? "free " : ""}]spare flops with every input tied and no load"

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
# Spares after an ECO
# ------------------------------------------------------------------------------

if {$eco} {
  set faults {}
  foreach inst $free {
    set differences [changes $inst]
    if {[llength $differences]} {
      lappend faults "[$inst getName] is a used spare that the list lacks ([join $differences {, }])"
    }
  }
  verdict "unlisted spares" $faults \
    "[expr {[llength $free] - [llength $faults]}] of [llength $free] unlisted spares as placed, inputs on their TIELO net"

  set faults {}
  set pins 0
  foreach name [lsort [array names used]] {
    foreach iterm [signal_pins $used($name)] {
      set pin [[$iterm getMTerm] getName]
      set net [net_name $iterm]
      set shown $net
      if {$net eq "-"} {
        set shown "no net"
      }
      if {![info exists listed_net($name/$pin)]} {
        lappend faults "$name $pin is on $shown and not in the list"
      } elseif {$listed_net($name/$pin) ne $net} {
        lappend faults "$name $pin is on $shown, the list gives $listed_net($name/$pin)"
      } else {
        incr pins
      }
    }
  }
  verdict "used connections" $faults "$pins pins of [array size used] used spares on the nets that the list gives"

  set faults {}
  foreach name [lsort [array names used]] {
    if {[still_tied $used($name)]} {
      lappend faults "$name is listed but still tied, every input on a tie net and no output in use"
    }
  }
  verdict "used spares edited" $faults \
    "[expr {[array size used] - [llength $faults]}] of [array size used] listed spares connected"
}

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
  set centre_of($number) [list $x $y]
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
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^ICG} [$master getName]] || ![has_clock $master]} continue
  if {[regexp -- $pattern [$inst getName]]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$eco} {
    lappend points [list [$inst getName] $x $y]
    continue
  }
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
if {!$eco} {
  verdict "distance" $faults $detail
}

# After an ECO the bound no longer holds, so the farthest register from a
# free spare of each kind, through the centre of its cluster, is reported
# instead. Kinds free in the same clusters share one search.
if {$eco && $registers == 0} {
  verdict "distance" [list "no register found"] "no distance"
} elseif {$eco} {
  array set homes_of {}
  foreach inst $free {
    set number [cluster_of [$inst getName]]
    if {$number ne ""} {
      lappend homes_of([[$inst getMaster] getName]) $number
    }
  }
  array set farthest {}
  set worst ""
  set spent {}
  foreach name $kinds {
    set kind [lindex [split $name _] 0]
    if {![info exists homes_of($name)]} {
      puts $report [format "  %-8s no free spare left" $kind]
      lappend spent $kind
      continue
    }
    set homes [lsort -unique -integer $homes_of($name)]
    if {![info exists farthest($homes)]} {
      set far ""
      foreach point $points {
        lassign $point register x y
        set nearest ""
        foreach number $homes {
          lassign $centre_of($number) cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $number]
          }
        }
        if {$far eq "" || [lindex $nearest 0] > [lindex $far 0]} {
          set far [list {*}$nearest $register $x $y]
        }
      }
      set farthest($homes) $far
    }
    lassign $farthest($homes) distance number register x y
    puts $report [format "  %-8s farthest register %s at (%.3f, %.3f), %.3f um from cluster %02d" \
      $kind $register [um $x] [um $y] [um $distance] $number]
    if {$worst eq "" || $distance > [lindex $worst 0]} {
      set worst [list $distance $kind]
    }
  }
  set detail "$registers registers"
  if {$worst ne ""} {
    append detail [format ", farthest %.3f um from a free %s (Manhattan)" [um [lindex $worst 0]] [lindex $worst 1]]
  }
  if {[llength $spent]} {
    append detail ", no free [join $spent {, }] left"
  }
  set line [format "%-4s %-28s %s" INFO distance "$detail. SPARE_DISTANCE_MAX ($limit um) is not held after an ECO."]
  puts $report $line
  puts $line
}

finish
