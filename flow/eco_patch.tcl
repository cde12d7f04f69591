# ------------------------------------------------------------------------------
# eco_patch.tcl
# Functional patch on a released routed database
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/reports.tcl
source flow/eco_endpoints.tcl

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_NAME)
set ::clock_tree_built 1
load_modes $::env(MODES)
keep_macro_hold_margin $::env(MODES)
set report $::env(STAGE_DIR)/slack.rpt
close [open $report w]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

read_spef $::env(ECO_START_SPEF)
report_scene_slack $report start
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
}

# The router also rips up and reroutes neighbours of the touched nets. Each
# net's wire length and entry count at the start find them afterwards.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return "[$wire getLength] [$wire length]"
}
foreach net [$block getNets] {
  set start_wire([$net getName]) [wire_signature $net]
}
proc write_rerouted {file} {
  global block start_wire
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists start_wire($name)] || $start_wire($name) ne [wire_signature $net]} {
      lappend names $name
    }
  }
  set channel [open $file w]
  puts $channel [join [lsort $names] "\n"]
  close $channel
  puts "eco_patch: [llength $names] nets new or with other wires than at the start"
  return $names
}

# ------------------------------------------------------------------------------
# Patch and connections
# ------------------------------------------------------------------------------

source $::env(ECO_PATCH_TCL)

proc pin_of {block text} {
  if {![regexp {^(.*)/([^/]+)$} $text -> name pin]} {
    error "eco_patch: '$text' is not INSTANCE/PIN"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_patch: no pin $pin on $name"
  }
  return $iterm
}

# Each line: patch port, role, database pin. 'net' takes the net on the pin,
# 'drive' moves the pin to the port's net. 'rename' gives a patch register
# its name in the block, 'reset' names the root of the tree that the reset
# port is taken from and its polarity there.
set taps {}
set drives {}
set renames {}
set channel [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line port role target extra
  switch -- $role {
    net     { dict set taps $port [pin_of $block $target] }
    drive   { dict lappend drives $port [pin_of $block $target] }
    rename  { lappend renames $port $target $extra }
    reset   { set reset_port $port; set reset_root [pin_of $block $target]; set reset_polarity $extra }
    clock   { set clock_port $port }
    default { error "eco_patch: unknown role '$role' in '$line'" }
  }
}
close $channel

foreach entry $patch_ports {
  lassign $entry port direction
  if {$direction eq "input" && ![dict exists $taps $port] && $port ne $reset_port && $port ne $clock_port} {
    error "eco_patch: patch input $port has no connection"
  }
  if {$direction eq "output" && ![dict exists $drives $port]} {
    error "eco_patch: patch output $port drives nothing"
  }
}

# ------------------------------------------------------------------------------
# Slack before the patch
# ------------------------------------------------------------------------------

# Setup slack at each changed D pin on the start database, before any edit,
# and the late clock arrival of its register. A new flop that reads the same
# late net as a changed register and is clocked no earlier (ECO_LEAF_AFTER)
# starts from the same slack.
set slack_report $::env(STAGE_DIR)/patch_slack.rpt
close [open $slack_report w]
set arrival_scene "[lindex $::env(MODES) 0]_slow"
proc late_clock_arrival {inst} {
  set late ""
  foreach entry [rising_arrival [get_pins "[$inst getName]/CLK"] $::arrival_scene] {
    lassign $entry clock mid value
    if {$late eq "" || $value > $late} { set late $value }
  }
  if {$late eq ""} {
    error "eco_patch: no clock arrival at [$inst getName]/CLK"
  }
  return $late
}
set changed_pins {}
dict for {port iterms} $drives {
  foreach iterm $iterms {
    lappend changed_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
eco_report_pin_setup $slack_report "start: setup at the changed D pins" $changed_pins
set channel [open $slack_report a]
puts $channel "start: late clock arrival in $arrival_scene"
dict for {port iterms} $drives {
  foreach iterm $iterms {
    puts $channel [format "  %-48s %8.1f ps" [[$iterm getInst] getName] [late_clock_arrival [$iterm getInst]]]
  }
}
close $channel

# Hold slack at the start of a leaf's sinks, and the setup slack of the paths
# that they launch. Each sink added to a leaf makes it later, which takes
# hold from its sinks and setup from the paths that they launch: on the grade
# a leaf that also clocks a bundle_out_data register cost that port's path
# 5 ps of its 12. With ECO_LEAF_ROOMS_AT_START both are read before any edit,
# since the timer estimates edited nets afresh.
proc hold_room {net} {
  set worst 1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {D SI} {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc setup_room {net} {
  set worst 1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {QN Q} {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Each clock leaf of the registers that new flops may share is timed now,
# before any edit: its latest arrival over its sinks. Once a net is edited the
# timer estimates its wires afresh and reads it later than it is.
set leaf_arrival {}
if {$::env(ECO_LEAF_AFTER) ne ""} {
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL" || ![regexp $::env(ECO_NEIGHBOUR_PATTERN) [$inst getName]]} continue
    set leaf_name [[[$inst findITerm CLK] getNet] getName]
    if {$::env(ECO_LEAF_ROOMS_AT_START) && ![info exists leaf_room($leaf_name)]} {
      set leaf_room($leaf_name) [hold_room [[$inst findITerm CLK] getNet]]
      set leaf_setup($leaf_name) [setup_room [[$inst findITerm CLK] getNet]]
    }
    set arrival [late_clock_arrival $inst]
    if {![dict exists $leaf_arrival $leaf_name] || $arrival > [dict get $leaf_arrival $leaf_name]} {
      dict set leaf_arrival $leaf_name $arrival
    }
  }
  set channel [open $slack_report a]
  puts $channel "start: latest clock arrival of each leaf in $arrival_scene"
  foreach leaf_name [lsort [dict keys $leaf_arrival]] {
    puts $channel [format "  %-48s %8.1f ps" $leaf_name [dict get $leaf_arrival $leaf_name]]
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Reset leaf
# ------------------------------------------------------------------------------

# The reset port takes the leaf of the core reset tree with the port's
# polarity nearest the changed registers, never the tree's root, whose paths
# to the reset-gated outputs are among the block's tightest. The root's first
# gate joins the reset with another input: a NAND2 (1.0 GHz block) inverts
# it, an AND2 (the grade) passes it.
proc tree_leaves {root polarity} {
  set leaves {}
  set queue [list [list $root $polarity 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net sign depth
    set logic 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set output [[$iterm getInst] findITerm Y]
      if {[regexp {^(BUF|HB)} $master] || ($depth == 0 && [regexp {^AND2} $master])} {
        lappend queue [list [$output getNet] $sign [expr {$depth + 1}]]
      } elseif {[regexp {^INV} $master] || ($depth == 0 && [regexp {^NAND2} $master])} {
        lappend queue [list [$output getNet] [expr {1 - $sign}] [expr {$depth + 1}]]
      } else {
        incr logic
      }
    }
    if {$logic > 0 && $depth > 1} {
      lappend leaves [list $net $sign]
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco_patch: net [$net getName] has no driver"
}

set changed {}
dict for {port iterms} $drives {
  foreach iterm $iterms {
    lappend changed [[$iterm getInst] getLocation]
  }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $changed { lindex $point 0 }]] / [llength $changed]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $changed { lindex $point 1 }]] / [llength $changed]}]

set reset_net ""
set best 1e30
foreach leaf [tree_leaves [$reset_root getNet] [expr {$reset_polarity eq "high"}]] {
  lassign $leaf net sign
  if {!$sign} continue
  lassign [driver_location $net] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set reset_net $net
  }
}
if {$reset_net eq ""} {
  error "eco_patch: no active-high leaf in the reset tree"
}
puts [format "eco_patch: reset from leaf %s, %.1f um from the changed registers" [$reset_net getName] [expr {$best / 1000.0}]]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Fill comes out so that new cells find free sites, and the router follows
# every change of the netlist from here on.
remove_fillers
global_route -start_incremental

# Flops become the block's scan flops, and keep the register names of the
# patched RTL. Other cells and nets take the ECO's prefix.
set scan_map {}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}

set nets {}
dict for {port iterm} $taps {
  dict set nets $port [$iterm getNet]
}
dict set nets $reset_port $reset_net
dict for {port iterms} $drives {
  dict set nets $port [odb::dbNet_create $block ${prefix}_$port]
}

proc patch_net {name} {
  global nets block prefix
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block ${prefix}_[string trim $name _]]
  }
  return [dict get $nets $name]
}

set added {}
set flops {}

# With ECO_TAP_BUFFER, the patch reads each start register's output through a
# buffer of its own beside that register. The weak scan flop outputs drive
# the block's own cones, and a long wire to the patch slowed them: the read
# multiplexer's address lost 107 ps to cfg_rsp_data on the grade.
if {$::env(ECO_TAP_BUFFER) ne ""} {
  set buffer_master [$db findMaster $::env(ECO_TAP_BUFFER)]
  if {$buffer_master eq "NULL"} {
    error "eco_patch: no master $::env(ECO_TAP_BUFFER)"
  }
  dict for {port iterm} $taps {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      set tag [string map {[ _ ] {}} $port]
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_tap_$tag]
      [$buffer findITerm A] connect [dict get $nets $port]
      set tapped [odb::dbNet_create $block ${prefix}_tapped_$tag]
      [$buffer findITerm Y] connect $tapped
      dict set nets $port $tapped
      set anchor($buffer) [[$iterm getInst] getLocation]
      lappend added $buffer
    }
  }
  puts "eco_patch: [llength $added] start register outputs read through buffers"
}

foreach entry $patch_instances {
  lassign $entry cell name pins
  set register ""
  foreach {from to suffix} $renames {
    if {[string match $from* $name]} {
      regsub {\$.*$} [string range $name [string length $from] end] {} bits
      set register [string map {[ \\[ ] \\]} $to$bits]$suffix
    }
  }
  if {[dict exists $scan_map $cell]} {
    if {$register eq ""} {
      error "eco_patch: flop $name has no register name"
    }
    set cell [dict get $scan_map $cell]
    set name $register
  } else {
    # A kit cell that the description places in a generate block has a
    # hierarchical name, which the DEF would write unescaped: flatten it.
    set name ${prefix}_[string map {[ _ ] _ . _} $name]
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_patch: no master $cell"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_patch: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  set patch_name($inst) [lindex $entry 1]
  foreach {pin net} $pins {
    if {[info exists clock_port] && $net eq $clock_port} continue
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
  if {[$inst findITerm SE] ne "NULL"} {
    lappend flops $inst
  }
}

# The changed registers' D pins move to the patch outputs.
set moved 0
set old_nets {}
set register_at {}
dict for {port iterms} $drives {
  foreach iterm $iterms {
    dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
    dict set register_at [[$iterm getNet] getName] [[$iterm getInst] getLocation]
    dict set register_at [[dict get $nets $port] getName] [[$iterm getInst] getLocation]
    $iterm disconnect
    $iterm connect [dict get $nets $port]
    incr moved
  }
}

# Gates left without a load by the move are the only cells removed. Only the
# drivers of the nets that lost a pin can be left so.
set removed {}
set queue [dict values $old_nets]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || [$driver findITerm SE] ne "NULL"} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

set flop_count [llength $flops]
puts "eco_patch: [llength $added] cells added ($flop_count flops, [expr {[llength $added] - $flop_count}] gates), $moved register pins moved, [llength $removed] cells removed"
foreach name $removed {
  puts "eco_patch: removed $name, left without a load"
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the start cells and new cells that it
# shares a net with, repeated until the new cells settle between the
# registers that they read and feed.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

foreach inst $added {
  set neighbour_list($inst) [neighbours $inst]
  set position($inst) [list $centre_x $centre_y]
}

# With ECO_ANCHOR_LATE, a gate that reads a changed register's old next state
# or drives its D pin stays beside that register, and a new flop fed by such
# a gate beside it too: the old cones end late in the cycle, and a place at
# the mean of the patch's many readers of the request and count fields
# stretched those paths by tens of um.
if {$::env(ECO_ANCHOR_LATE)} {
  foreach inst $added {
    if {[$inst findITerm SE] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $register_at [$net getName]]} {
        set anchor($inst) [dict get $register_at [$net getName]]
        break
      }
    }
  }
  foreach inst $added {
    if {[$inst findITerm SE] eq "NULL"} continue
    set data [[$inst findITerm D] getNet]
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && [info exists anchor([$iterm getInst])]} {
        set anchor($inst) $anchor([$iterm getInst])
      }
    }
  }
  puts "eco_patch: [array size anchor] new cells placed beside the registers that they read or feed"
}
foreach inst [array names anchor] {
  set position($inst) $anchor($inst)
}
foreach inst [concat {*}[lmap inst $added { set neighbour_list($inst) }]] {
  if {![info exists position($inst)]} {
    set position($inst) [$inst getLocation]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {[info exists anchor($inst)]} continue
    set xs {}
    set ys {}
    foreach other $neighbour_list($inst) {
      lassign $position($other) x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      set position($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock, scan enable and chains
# ------------------------------------------------------------------------------

# Each new flop takes the clock and scan enable of the nearest core register
# of the changed units, which are leaves of those trees.
set core_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || [lsearch -exact $added $inst] >= 0} continue
  if {[regexp $::env(ECO_NEIGHBOUR_PATTERN) [$inst getName]]} {
    lappend core_flops $inst
  }
}

# A leaf takes at most ECO_LEAF_SINKS new flops, and only where its sinks keep
# ECO_LEAF_HOLD_ROOM of hold slack at the start, since each added sink delays
# the leaf. A flop goes to the nearest register whose leaf qualifies.
proc by_distance {point candidates} {
  lassign $point x y
  set scored {}
  foreach inst $candidates {
    lassign [$inst getLocation] cx cy
    lappend scored [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  return [lmap entry [lsort -real -index 0 $scored] { lindex $entry 1 }]
}
# ECO_LEAF_AFTER pairs a new flop with a changed register that reads the same
# late net (patch register, patch output, new flops per output bit): a
# clean_windows flop reads the health compare that its link's health flop
# reads. With ECO_LEAF_AFTER_RULE 'enforce' its leaf must be clocked no
# earlier than that register; with 'report' the choice is only reported.
proc reference_register {flop} {
  global drives patch_name
  if {$::env(ECO_LEAF_AFTER) eq ""} { return "" }
  lassign $::env(ECO_LEAF_AFTER) register output per
  if {![regexp {^([^\[]+)\[(\d+)\]} $patch_name($flop) -> base bit] || $base ne $register} { return "" }
  set port "$output\[[expr {$bit / $per}]\]"
  if {![dict exists $drives $port]} {
    error "eco_patch: ECO_LEAF_AFTER names $port, which drives nothing"
  }
  return [[lindex [dict get $drives $port] 0] getInst]
}
set leaf_sinks {}
foreach flop $flops {
  set neighbour ""
  set reference [reference_register $flop]
  if {$reference ne ""} {
    set reference_leaf [[[$reference findITerm CLK] getNet] getName]
    set reference_arrival [dict get $leaf_arrival $reference_leaf]
  }
  foreach candidate [by_distance $position($flop) $core_flops] {
    set leaf [[$candidate findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![info exists leaf_room($leaf_name)]} {
      set leaf_room($leaf_name) [hold_room $leaf]
    }
    if {$leaf_room($leaf_name) < $::env(ECO_LEAF_HOLD_ROOM)} continue
    if {$::env(ECO_LEAF_SETUP_ROOM) ne ""} {
      if {![info exists leaf_setup($leaf_name)]} {
        set leaf_setup($leaf_name) [setup_room $leaf]
      }
      if {$leaf_setup($leaf_name) < $::env(ECO_LEAF_SETUP_ROOM)} continue
    }
    if {$reference ne "" && $::env(ECO_LEAF_AFTER_RULE) eq "enforce"} {
      if {[dict get $leaf_arrival $leaf_name] < $reference_arrival} continue
    }
    if {![dict exists $leaf_sinks $leaf_name] || [dict get $leaf_sinks $leaf_name] < $::env(ECO_LEAF_SINKS)} {
      set neighbour $candidate
      dict incr leaf_sinks $leaf_name
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco_patch: no clock leaf with room for [$flop getName]"
  }
  if {$reference ne ""} {
    set leaf_name [[[$neighbour findITerm CLK] getNet] getName]
    set arrival [dict get $leaf_arrival $leaf_name]
    set channel [open $slack_report a]
    puts $channel [format "leaf: %-40s %-26s %8.1f ps, %+6.1f ps from %s's leaf %s (%s)" [$flop getName] $leaf_name \
      $arrival [expr {$arrival - $reference_arrival}] [$reference getName] $reference_leaf $::env(ECO_LEAF_AFTER_RULE)]
    close $channel
  }
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  puts [format "eco_patch: %s clocked as %s (%s, hold room %.1f ps; %s)" [$flop getName] [$neighbour getName] \
    [[[$neighbour findITerm CLK] getNet] getName] $leaf_room([[[$neighbour findITerm CLK] getNet] getName]) \
    [[[$neighbour findITerm SE] getNet] getName]]
}

# The new flops join the ends of the core chains, which stay balanced within
# one flop. Each chain's end is found from its scan output back through the
# port buffers to the last flop.
set chains {}
set channel [open $::env(ECO_START_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)$} $line -> index domain length first last]} {
    dict set chains $index [list $domain $length $first $last]
  }
}
close $channel
set core_chains [lsort -integer [lmap index [dict keys $chains] { expr {[lindex [dict get $chains $index] 0] eq "core" ? $index : [continue]} }]]
set total [expr {$flop_count + [tcl::mathop::+ {*}[lmap index $core_chains { lindex [dict get $chains $index] 1 }]]}]
set share [expr {$total / [llength $core_chains]}]

# The pin that the last new flop takes over is the nearest to the old tail
# whose path to the port is the chain's alone. The grade's chain 0 leaves its
# tail through an inverter and buffer that also feed the tail register's own
# next state, so the path is cut after them and they keep their functional
# loads.
proc chain_end {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set cut ""
  set shared 0
  while 1 {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq ""} {
      error "eco_patch: scan_out\[$index\] has no driver"
    }
    if {[$driver findITerm SE] ne "NULL"} {
      if {$cut eq ""} {
        error "eco_patch: scan_out\[$index\]'s net is shared up to [$driver getName]"
      }
      return [list $driver $cut]
    }
    if {$loads > 1} {
      set shared 1
    }
    set pin [$driver findITerm A]
    if {$pin eq "NULL"} {
      error "eco_patch: [$driver getName] on the path to scan_out\[$index\] is not a buffer"
    }
    if {!$shared} {
      set cut $pin
    } else {
      puts "eco_patch: chain $index's path to its port shares [$net getName], cut after [$driver getName]"
    }
    set net [$pin getNet]
  }
}

set left $flops
set tails {}
foreach index $core_chains {
  lassign [chain_end $block $index] last port_pin
  set name [string map {\\ {}} [lindex [dict get $chains $index] 3]]
  if {[string map {\\ {}} [$last getName]] ne $name} {
    error "eco_patch: chain $index ends on [$last getName], its report gives $name"
  }
  dict set tails $index [list $last $port_pin]
  set members($index) {}
}
# The longest chains take the flops left over by the division.
set extra [expr {$total - $share * [llength $core_chains]}]
foreach index [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::chains $b] 1] - [lindex [dict get $::chains $a] 1]}
  }}} $core_chains] {
  set final $share
  if {$extra > 0} {
    incr final
    incr extra -1
  }
  set quota($index) [expr {$final - [lindex [dict get $chains $index] 1]}]
  if {$quota($index) < 0} {
    error "eco_patch: chain $index is longer than a balanced share of $final"
  }
}

proc nearest_position {point candidates} {
  lassign $point x y
  set best ""
  set distance 1e30
  foreach inst $candidates {
    lassign $::position($inst) cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  return $best
}

# The chains take one flop each in turn, each the new flop nearest its tail.
set growing 1
while {[llength $left] && $growing} {
  set growing 0
  foreach index $core_chains {
    if {[llength $members($index)] >= $quota($index) || ![llength $left]} continue
    if {[llength $members($index)]} {
      set point $position([lindex $members($index) end])
    } else {
      set point [[lindex [dict get $tails $index] 0] getLocation]
    }
    set next [nearest_position $point $left]
    lappend members($index) $next
    set left [lsearch -all -inline -not -exact $left $next]
    set growing 1
  }
}
if {[llength $left]} {
  error "eco_patch: [llength $left] new flops left over after the chains' quotas"
}

set report_chains [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report_chains [format "%-6s %-6s %7s  %s" chain domain flops "first / last"]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain length first last
  if {$index in $core_chains && [llength $members($index)]} {
    lassign [dict get $tails $index] tail port_pin
    set previous [[$tail findITerm QN] getNet]
    foreach flop $members($index) {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${prefix}_scan_chain_${index}_[$flop getId]]
      }
      set previous [$output getNet]
    }
    $port_pin disconnect
    $port_pin connect $previous
    incr length [llength $members($index)]
    set last [[lindex $members($index) end] getName]
    puts "eco_patch: chain $index takes [llength $members($index)] flops, $length in all"
  }
  puts $report_chains [format "%-6d %-6s %7d  %s / %s" $index $domain $length $first $last]
}
close $report_chains

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

# Every net of a new cell, and every net that lost a pin, has a changed pin.
# Their names and the new cells' go to files for the fresh session that times
# the touched endpoints again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $old_nets] {
  catch { dict set touched [$net getName] $net }
}
puts "eco_patch: [llength $added] cells added, [dict size $touched] nets with a changed pin"
set channel [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $::env(STAGE_DIR)/new_cells.txt w]
puts $channel [join [lsort [lmap inst $added { $inst getName }]] "\n"]
close $channel
if {[info exists ::env(ECO_COUNT_ONLY)] && $::env(ECO_COUNT_ONLY)} {
  set channel [open $::env(STAGE_DIR)/counts.txt w]
  puts $channel "cells_added [llength $added]"
  puts $channel "flops_added $flop_count"
  puts $channel "nets_changed [dict size $touched]"
  close $channel
  puts "eco_patch: counted before layout, stopping"
  exit
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Every start cell is locked, so that only new cells move onto free sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign $position($inst) x y
  $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_location($name)] && [$inst getLocation] ne $start_location($name)} {
    incr moved_cells
  }
}
set displacement 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign $position($inst) px py
  set displacement [expr {max($displacement, (abs($x - $px) + abs($y - $py)) / 1000.0)}]
}
puts [format "eco_patch: %d start cells moved, new cells at most %.1f um from their aimed places" $moved_cells $displacement]
if {$moved_cells} {
  error "eco_patch: $moved_cells start cells moved in legalization"
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Every net with a new or moved pin loses its wires, so that the router takes
# it up again. Other nets keep theirs.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco_patch: [dict size $touched] nets touched, wires of $rerouted removed"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# Untouched nets keep their extracted parasitics, and the timer estimates the
# touched ones afresh.
report_scene_slack $report global_route
report_cells global_route
set paths $::env(STAGE_DIR)/paths.rpt
close [open $paths w]
proc report_worst {file stage} {
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set channel [open $file a]
      puts $channel "$stage [$scene name] $side"
      close $channel
      report_checks -path_delay $side -scenes [$scene name] -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    }
  }
}
report_worst $paths global_route
save_stage patched

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------

source flow/pin_access.tcl
set guards [guard_macro_pins]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
release_macro_pins $guards
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage $prefix
set rerouted_nets [write_rerouted $::env(STAGE_DIR)/rerouted_nets.txt]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$prefix.spef
read_spef $::env(STAGE_DIR)/$prefix.spef
lassign [report_scene_slack $report extracted] setup hold
report_macro_hold $report extracted
report_worst $paths extracted
report_cells $prefix

# The stage's own reading at the touched endpoints, and at every changed and
# new D pin, beside which the fresh session's reading is recorded.
set touched_report $::env(STAGE_DIR)/touched_slack.rpt
close [open $touched_report w]
set endpoint_objects [eco_endpoint_objects [eco_touched_endpoints $block \
  [lsort -unique [concat [dict keys $touched] $rerouted_nets]] [lmap inst $added { $inst getName }]]]
eco_report_endpoint_slack $touched_report "stage, extracted" $endpoint_objects
eco_report_pin_setup $slack_report "stage, extracted: setup at the changed D pins" $changed_pins
eco_report_pin_setup $slack_report "stage, extracted: setup at the new flops' D pins" \
  [lmap flop $flops { expr {"[$flop getName]/D"} }]

# ------------------------------------------------------------------------------
# Repair on the touched nets
# ------------------------------------------------------------------------------

# Where the patch misses setup, or hold by ECO_HOLD_MARGIN, repair may buffer
# and size only the new cells and the nets that the patch touched. Every other
# net and start cell is held, and the repaired nets are routed again.
if {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN)} {
  puts [format "eco_patch: setup %.1f ps, hold %.1f ps, repair on the touched nets" $setup $hold]
  set held_nets 0
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  set before [lmap inst [$block getInsts] { $inst getName }]
  remove_fillers
  unset_dont_use $::env(HOLD_CELLS)
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_use $::env(DONT_USE)
  set repaired {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $before [$inst getName]] < 0} {
      lappend repaired $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [concat $repaired $added] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  puts "eco_patch: repair added [llength $repaired] cells, $held_nets nets held"
  set guards [guard_macro_pins]
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
  release_macro_pins $guards
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  save_stage $prefix
  write_rerouted $::env(STAGE_DIR)/rerouted_nets.txt
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$prefix.spef
  read_spef $::env(STAGE_DIR)/$prefix.spef
  report_scene_slack $report repaired
  report_macro_hold $report repaired
  report_worst $paths repaired
  report_cells repaired
} else {
  puts [format "eco_patch: setup %.1f ps, hold %.1f ps, no repair needed" $setup $hold]
}
