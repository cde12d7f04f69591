# ------------------------------------------------------------------------------
# eco_metal_route.tcl
# Changed connections of a metal-only ECO routed among held wires
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage_dir $::env(STAGE_DIR)
read_def $stage_dir/patched_split.def
set block [ord::get_db_block]

proc stop {message} {
  puts "FAIL eco_metal_route: $message"
  error "eco_metal_route: $message"
}
proc read_list {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend names $line }
  }
  close $channel
  return $names
}
set new_nets {}
foreach name [read_list $stage_dir/new_nets.txt] { dict set new_nets $name 1 }
set rerouted {}
foreach name [read_list $stage_dir/rerouted_nets.txt] { dict set rerouted $name 1 }
set branched {}
foreach name [read_list $stage_dir/branched_nets.txt] { dict set branched $name 1 }
set before {}
foreach line [read_list $stage_dir/old_pins.txt] {
  set fields [split $line " "]
  dict set before [lindex $fields 0] [lrange $fields 1 end]
}

# Pin names without the escapes of the database
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc pin_point {pin_name} {
  if {[string first / $pin_name] < 0} {
    set box [[lindex [[$::block findBTerm $pin_name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set box [[$::block findInst $inst_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Routing view
# ------------------------------------------------------------------------------

# The router sees every other net's wiring as special wires, which it cannot
# move. A branched net hands its old pins and its wiring to a special copy of
# itself, but for one wire near its new pins, which becomes a pin of the net:
# the route is then a branch from that wire to the new pins. The router shuts
# a pin under fixed metal, so no pin of the start can serve.
lassign [split $::env(ECO_ROUTE_LAYERS) -] bottom top
set route_layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $bottom} { set inside 1 }
  if {$inside} { lappend route_layers [$layer getName] }
  if {[$layer getName] eq $top} { set inside 0 }
}

# Shapes of the tap's layer that meet the tap stay out of the holder, so that
# the router can reach the tap.
proc meets_tap {layer box keep} {
  if {$keep eq ""} { return 0 }
  lassign $keep tap_layer x0 y0 x1 y1
  if {$layer ne $tap_layer} { return 0 }
  lassign $box bx0 by0 bx1 by1
  expr {$bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0}
}
proc hold_wire {net holder {keep ""}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $holder ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$shape getViaXY]
      lassign $point vx vy
      set skip 0
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL"} continue
        if {[meets_tap [[$box getTechLayer] getName] [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]] $keep]} { set skip 1 }
      }
      if {$skip && [lindex $keep 5] eq "point"} continue
      odb::dbSBox_create $swire $via $vx $vy NONE
    } else {
      set rect [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[lrange $rect 0 4] eq [lrange $keep 0 4]} continue
      if {[lindex $keep 5] eq "point" && [meets_tap [lindex $rect 0] [lrange $rect 1 4] $keep]} {
        # A wire that ends on a point tap is held short of it by a wire
        # width, so that the router can reach the point.
        lassign [lrange $rect 1 4] x0 y0 x1 y1
        lassign [lrange $keep 1 4] tx0 ty0 tx1 ty1
        set gap [expr {2 * ($tx1 - $tx0)}]
        if {$x1 - $x0 >= $y1 - $y0} {
          if {$tx0 - $x0 > $x1 - $tx1} { set x1 [expr {$tx0 - $gap}] } else { set x0 [expr {$tx1 + $gap}] }
        } else {
          if {$ty0 - $y0 > $y1 - $ty1} { set y1 [expr {$ty0 - $gap}] } else { set y0 [expr {$ty1 + $gap}] }
        }
        if {$x1 > $x0 && $y1 > $y0} {
          odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 NONE
        }
        continue
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# The wire on the route's layers nearest to the new pins, at least
# ECO_TAP_LENGTH long
proc tap_wire {net points} {
  global route_layers
  set wire [$net getWire]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set best ""
  set tap ""
  set least [expr {round($::env(ECO_TAP_LENGTH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $route_layers} continue
    if {max([$shape getDX], [$shape getDY]) < $least} continue
    set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distance 0
    foreach point $points {
      lassign $point x y
      set distance [expr {$distance + abs($cx - $x) + abs($cy - $y)}]
    }
    if {$best eq "" || $distance < $best} {
      set best $distance
      set tap [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $tap
}

set split_taps {}
foreach line [read_list $stage_dir/split_taps.txt] {
  dict set split_taps [lindex $line 0] [lrange $line 1 5]
}

set taps_file [open $stage_dir/branch_taps.txt w]
puts $taps_file "# net layer xmin ymin xmax ymax (database units): the wire that each branch starts from"
dict for {name flag} $branched {
  set net [$block findNet $name]
  set old [dict get $before $name]
  set points {}
  foreach pin [net_pins $net] {
    if {$pin ni $old} { lappend points [pin_point $pin] }
  }
  if {[dict exists $split_taps $name]} {
    set tap [concat [dict get $split_taps $name] point]
  } else {
    set tap [tap_wire $net $points]
  }
  if {$tap eq ""} {
    stop "net $name has no wire on $::env(ECO_ROUTE_LAYERS) for a branch"
  }
  puts $taps_file "$name [lrange $tap 0 4]"
  set holder [odb::dbNet_create $block "${name}_held"]
  $holder setSigType [$net getSigType]
  hold_wire $net $holder $tap
  $holder setSpecial
  foreach iterm [$net getITerms] {
    set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin in $old} {
      $iterm disconnect
      $iterm connect $holder
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $holder
  }
  lassign [lrange $tap 0 4] layer x0 y0 x1 y1
  set bterm [odb::dbBTerm_create $net "${name}_tap"]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
close $taps_file

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $new_nets $name] || [dict exists $rerouted $name] || [dict exists $branched $name]} continue
  hold_wire $net $net
  $net setSpecial
  incr held
}
puts "eco_metal: $held nets held as special wires"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -critical_nets_percentage 0 -guide_file $stage_dir/eco_route.guide
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $stage_dir/eco_route_drc.rpt -or_seed 1
write_def $stage_dir/routed_view.def
