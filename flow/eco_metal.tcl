# ------------------------------------------------------------------------------
# eco_metal.tcl
# Metal-only ECO: spare cells connected by the patch
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set prefix $::env(ECO_NAME)
set stage_dir $::env(STAGE_DIR)
source $::env(ECO_PATCH_TCL)

proc stop {message} {
  puts "FAIL eco_metal: $message"
  error "eco_metal: $message"
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Marks that a DEF does not carry, for the database after the route
set marks [open $stage_dir/marks.txt w]
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[$inst isDoNotTouch]} { puts $marks "instance_dont_touch [$inst getName]" }
  if {[$inst getPlacementStatus] eq "LOCKED"} { puts $marks "instance_locked [$inst getName]" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $marks "net_dont_touch [$net getName]" }
}
close $marks
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ------------------------------------------------------------------------------
# Spares of the patch
# ------------------------------------------------------------------------------

# Each instance must be a free spare of the named kind: its inputs on its
# cluster's tie net and its output open.
proc cluster_of {name} {
  if {![regexp {^(spare_[0-9]+)_} $name -> cluster]} {
    stop "$name names no cluster"
  }
  return $cluster
}
foreach entry $patch_instances {
  lassign $entry name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "patch instance $name is not in the database"
  }
  if {![regexp $::env(SPARE_PATTERN) $name]} {
    stop "patch instance $name is not a spare"
  }
  if {[[$inst getMaster] getName] ne $master} {
    stop "patch instance $name is a [[$inst getMaster] getName], not a free spare $master"
  }
  set tie "[cluster_of $name]_tie_lo"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      stop "spare $name is not free: $pin drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      stop "spare $name is not free: $pin is not on $tie"
    }
    if {![dict exists $pins $pin]} {
      stop "patch instance $name leaves pin $pin unconnected"
    }
  }
  dict for {pin reference} $pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      stop "patch instance $name ($master) has no pin $pin"
    }
  }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc pin_of {text} {
  if {![regexp {^(.*)/([^/]+)$} $text -> name pin]} {
    stop "connection '$text' is not INSTANCE/PIN"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "connection '$text' names nothing: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "connection '$text' names nothing: no pin $pin on $name"
  }
  return $iterm
}

set taps {}
set drives {}
foreach entry $patch_connections {
  lassign $entry port role target
  set iterm [pin_of $target]
  if {$role eq "net"} {
    if {[$iterm getNet] eq "NULL"} {
      stop "connection '$target' of $port names nothing: the pin is on no net"
    }
    dict set taps $port [$iterm getNet]
  } else {
    dict lappend drives $port $iterm
  }
}

# ------------------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------------------

proc bit_name {text} {
  string map {[ _ ] {}} $text
}
set new_nets {}
proc patch_net {reference inst_name} {
  global block prefix taps new_nets patch_aliases used_list
  lassign [split $reference :] kind name
  switch -- $kind {
    tie {
      set cluster [cluster_of $inst_name]
      if {$name eq "0"} {
        return [$block findNet ${cluster}_tie_lo]
      }
      set net [$block findNet ${cluster}_tie_hi]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${cluster}_tie_hi]
        [[$block findInst ${cluster}_TIEHIx1_0] findITerm H] connect $net
        puts $::used_list "${cluster}_TIEHIx1_0 H [$net getName]"
        dict set new_nets [$net getName] 1
      }
      return $net
    }
    port {
      if {[dict exists $taps $name]} {
        return [dict get $taps $name]
      }
      foreach alias $patch_aliases {
        if {[lindex $alias 0] eq $name} {
          return [patch_net [lindex $alias 1] $inst_name]
        }
      }
    }
  }
  set net_name "${prefix}_[bit_name $name]"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set new_nets $net_name 1
  }
  return $net
}

# Pins of every net before the edit
set used_clusters {}
set before {}
foreach entry $patch_instances {
  lassign $entry name master pins
  dict set used_clusters [cluster_of $name] 1
  dict for {pin reference} $pins {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set before [$net getName] [net_pins $net] }
  }
}
dict for {port net} $taps { dict set before [$net getName] [net_pins $net] }
dict for {port iterms} $drives {
  foreach iterm $iterms { dict set before [[$iterm getNet] getName] [net_pins [$iterm getNet]] }
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

# The tie nets and the spares are dont_touch, which the edit lifts and puts
# back.
foreach cluster [dict keys $used_clusters] {
  [$block findNet ${cluster}_tie_lo] setDoNotTouch 0
}
set used_list [open $stage_dir/spares_used.txt w]
puts $used_list "# instance pin net, written by the ECO stage from the patch"
foreach entry $patch_instances {
  lassign $entry name master pins
  set inst [$block findInst $name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict for {pin reference} $pins {
    set net [patch_net $reference $name]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts $used_list "$name $pin [$net getName]"
  }
  $inst setDoNotTouch $touch
}
close $used_list
dict for {port iterms} $drives {
  set net [patch_net "port:$port" ""]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The new flops of chain k follow the flop whose output the patch reads as
# chain_tail[k]: they are counted along the spare flops whose scan input that
# output, and then each new flop's output, drives. Where the patch opens the
# chain at its end, the last new flop becomes the chain's last flop, and
# where it opens the chain between two flops, the last flop stays. A chain
# inverts once per flop, so its polarity follows from its length.
proc spare_on_si {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp $::env(SPARE_PATTERN) [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set start_chains [open $::env(ECO_START_CHAINS)]
set chains [open $stage_dir/scan_chains.rpt w]
foreach line [split [read $start_chains] "\n"] {
  if {![regexp {^(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)$} $line -> index domain length first last]} {
    if {$line ne ""} { puts $chains $line }
    continue
  }
  set last_inst [$block findInst [string map {\\ {}} $last]]
  if {$last_inst eq "NULL"} {
    stop "chain $index ends on $last, which is not in the database"
  }
  if {[dict exists $taps "chain_tail\[$index\]"]} {
    set net [dict get $taps "chain_tail\[$index\]"]
    set at_end [expr {$net eq [[$last_inst findITerm QN] getNet]}]
    while {[set next [spare_on_si $net]] ne ""} {
      incr length
      if {$at_end} { set last [$next getName] }
      set net [[$next findITerm QN] getNet]
    }
  }
  puts $chains [format "%-6d %-6s %7d  %s / %s" $index $domain $length $first $last]
  puts [format "eco_metal: chain %d %d flops, %s" $index $length [expr {$length % 2 ? "inverting" : "true"}]]
}
close $start_chains
close $chains

# Nets that lost a pin are routed anew; nets that only gained one keep their
# wiring and get a branch.
set rerouted {}
set branched {}
dict for {name pins} $before {
  set after [net_pins [$block findNet $name]]
  set lost 0
  foreach pin $pins {
    if {$pin ni $after} { set lost 1 }
  }
  if {$lost} {
    dict set rerouted $name 1
  } elseif {$after ne $pins} {
    dict set branched $name 1
  }
}
foreach name [dict keys $new_nets] { dict unset branched $name; dict unset rerouted $name }

proc write_names {file names} {
  set channel [open $file w]
  puts $channel [join [lsort $names] "\n"]
  close $channel
}
write_names $stage_dir/new_nets.txt [dict keys $new_nets]
write_names $stage_dir/rerouted_nets.txt [dict keys $rerouted]
write_names $stage_dir/branched_nets.txt [dict keys $branched]
write_names $stage_dir/touched_nets.txt [concat [dict keys $new_nets] [dict keys $rerouted] [dict keys $branched]]

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} { incr added; continue }
  lassign $start_place($name) location master orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set removed [expr {[array size start_place] - ([llength [$block getInsts]] - $added)}]
set changed [expr {[dict size $new_nets] + [dict size $rerouted] + [dict size $branched]}]
set channel [open $stage_dir/counts.txt w]
puts $channel [format "%-34s %6d" "spares used" [llength $patch_instances]]
puts $channel [format "%-34s %6d" "cells added" $added]
puts $channel [format "%-34s %6d" "cells removed" $removed]
puts $channel [format "%-34s %6d" "cells moved" $moved]
puts $channel [format "%-34s %6d" "cells resized" $resized]
puts $channel [format "%-34s %6d" "new nets" [dict size $new_nets]]
puts $channel [format "%-34s %6d" "nets that lost a pin" [dict size $rerouted]]
puts $channel [format "%-34s %6d" "nets that gained a pin only" [dict size $branched]]
puts $channel [format "%-34s %6d" "nets with a changed pin" $changed]
close $channel
puts [exec cat $stage_dir/counts.txt]
if {$added || $removed || $moved || $resized} {
  stop "the edit added, removed, moved or resized a cell"
}

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------

# Each new net's length is the half perimeter of its pins; a branch runs from
# the new pin to the nearest pin of the net at the start.
proc pin_point {pin_name} {
  if {[string first / $pin_name] < 0} {
    set box [[lindex [[$::block findBTerm $pin_name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set box [[$::block findInst $inst_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set estimate [open $stage_dir/estimates.txt w]
puts $estimate [format "# %-30s %-8s %8s  %s" net kind um pins]
foreach name [lsort [dict keys $new_nets]] {
  set xs {}; set ys {}
  set pins [net_pins [$block findNet $name]]
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x; lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  puts $estimate [format "  %-30s %-8s %8.1f  %s" $name new $length [llength $pins]]
}
foreach name [lsort [concat [dict keys $branched] [dict keys $rerouted]]] {
  set old [dict get $before $name]
  set added_pins {}
  foreach pin [net_pins [$block findNet $name]] {
    if {$pin ni $old} { lappend added_pins $pin }
  }
  set length 0.0
  foreach pin $added_pins {
    lassign [pin_point $pin] x y
    set nearest ""
    foreach other $old {
      if {$other in $added_pins} continue
      lassign [pin_point $other] ox oy
      set distance [expr {(abs($ox - $x) + abs($oy - $y)) / 1000.0}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne ""} { set length [expr {$length + $nearest}] }
  }
  set kind [expr {[dict exists $branched $name] ? "branch" : "rerouted"}]
  puts $estimate [format "  %-30s %-8s %8.1f  %s" $name $kind $length [llength $added_pins]]
}
close $estimate

# ------------------------------------------------------------------------------
# Timing before the first route
# ------------------------------------------------------------------------------

# The patch is timed on wires estimated from the placement: setup at SS, hold
# at FF, at each new data and scan input and at each pin that the patch
# drives.
set ::clock_tree_built 1
load_modes $::env(MODES)
estimate_parasitics -placement
set endpoints {}
foreach entry $patch_instances {
  lassign $entry name master pins
  if {[[$block findInst $name] findITerm CLK] eq "NULL"} continue
  lappend endpoints "$name/D" "$name/SI"
}
dict for {port iterms} $drives {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set timing [open $stage_dir/estimate_timing.txt w]
puts $timing [format "# %-46s %-11s %9s %9s" pin mode "setup SS" "hold FF"]
set worst_hold ""
foreach pin $endpoints {
  foreach mode $::env(MODES) {
    set object [get_pins [string map {\\ {}} $pin]]
    set setup ""
    set hold ""
    foreach path_end [sta::find_timing_paths -to $object -path_delay max -scenes ${mode}_slow -group_path_count 1 -endpoint_path_count 1] {
      set setup [expr {[$path_end slack] * 1e12}]
    }
    foreach path_end [sta::find_timing_paths -to $object -path_delay min -scenes ${mode}_fast -group_path_count 1 -endpoint_path_count 1] {
      set hold [expr {[$path_end slack] * 1e12}]
    }
    if {$setup eq "" || $hold eq ""} {
      puts $timing [format "  %-46s %-11s %9s %9s" $pin $mode untimed untimed]
      continue
    }
    puts $timing [format "  %-46s %-11s %9.1f %9.1f" $pin $mode $setup $hold]
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
  }
}
close $timing
puts [exec cat $stage_dir/estimate_timing.txt]
if {$worst_hold eq "" || $worst_hold < $::env(ECO_HOLD_ESTIMATE_MIN)} {
  stop "estimated hold $worst_hold ps is under $::env(ECO_HOLD_ESTIMATE_MIN) ps: name spare buffers in the patch"
}
if {[info exists ::env(ECO_COUNT_ONLY)] && $::env(ECO_COUNT_ONLY)} {
  puts "eco_metal: counted only"
  exit
}

# ------------------------------------------------------------------------------
# Patched database
# ------------------------------------------------------------------------------

# The nets keep their wiring here; the split step cuts or drops the wiring of
# the nets that lost a pin.
set channel [open $stage_dir/old_pins.txt w]
foreach name [lsort [concat [dict keys $rerouted] [dict keys $branched]]] {
  puts $channel [string map {\\ {}} "$name [join [dict get $before $name] { }]"]
}
close $channel
write_def $stage_dir/patched.def
