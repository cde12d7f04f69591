# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of every flop
# ------------------------------------------------------------------------------

# A clock pin is traced back through buffers, inverters and clock gates to one
# of the domain roots of SCAN_DOMAINS.
array set root_domain {}
foreach pair $::env(SCAN_DOMAINS) {
  lassign [split $pair :] label root
  set root_domain($root) $label
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc domain_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {[info exists ::root_domain([$source getName])]} {
      return $::root_domain([$source getName])
    }
    if {[regexp {^ICG} [[$source getMaster] getName]]} {
      set iterm [$source findITerm CLK]
      continue
    }
    set inputs [lmap candidate [$source getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[llength $inputs] != 1} break
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]]}
}

# The flop that drives a data pin, through buffers and inverters only.
proc data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    if {[is_flop $source]} { return $source }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return "" }
    set iterm [lindex [lmap candidate [$source getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }] 0]
  }
  return ""
}

set scan_masters {}
foreach pair $::env(SCAN_FLOPS) {
  lappend scan_masters [lindex [split $pair :] 1]
}

# Spare flops have their clock and scan pins tied and never join a chain.
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : ""}]

array set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set name [$inst getName]
  if {$spare_pattern ne "" && [regexp -- $spare_pattern $name]} continue
  set domain($name) [domain_of $inst]
  if {$domain($name) eq ""} {
    error "scan_stitch: clock of $name reaches no domain root"
  }
  lappend flops $inst
}

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------

# A synchronizer's first stage is named so by its wrapper, or is fed straight
# from a flop of another domain. Its second stage, the flop that its output
# reaches through repeaters alone, follows it in the chain, so that no chain
# ends on a first stage.
proc repeated_loads {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend next [$out getNet] }
          }
        } else {
          lappend found $load
        }
      }
    }
    set nets $next
  }
  return $found
}

array set first_stage {}
array set second_stage {}
foreach inst $flops {
  set name [$inst getName]
  set source [data_source [$inst findITerm D]]
  if {![regexp $::env(SYNC_FIRST_PATTERN) $name]
      && ($source eq "" || [domain_of $source] eq $domain($name))} continue
  set first_stage($name) 1
  foreach load [repeated_loads [$inst findITerm QN]] {
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain([$next getName])]
        && $domain([$next getName]) eq $domain($name)} {
      set second_stage($name) $next
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# Chains are shared out in proportion to each domain's flops. A domain's flops
# are walked in a serpentine through strips of 20 rows and cut into chains
# whose lengths differ by one at most.
set strip [expr {round(20 * 0.27 * $dbu)}]
set total [llength $flops]
set domains [lsort -unique [lmap inst $flops { set domain([$inst getName]) }]]
array set chain_count {}
foreach name $domains {
  set count [llength [lmap inst $flops { expr {$domain([$inst getName]) eq $name ? $inst : [continue]} }]]
  set chain_count($name) [expr {max(1, round(double($count) * $::env(SCAN_CHAINS) / $total))}]
}
set assigned [tcl::mathop::+ {*}[lmap name $domains { set chain_count($name) }]]
if {$assigned != $::env(SCAN_CHAINS)} {
  set largest [lindex [lsort -command {apply {{a b} {expr {$::chain_count($b) - $::chain_count($a)}}}} $domains] 0]
  incr chain_count($largest) [expr {$::env(SCAN_CHAINS) - $assigned}]
}

set chains {}
foreach name [lsort $domains] {
  set members {}
  foreach inst $flops {
    if {$domain([$inst getName]) ne $name} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend members [list $band $key $inst]
  }
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]

  set second [lmap entry [array names second_stage] { [set second_stage($entry)] getName }]
  set units {}
  foreach entry $members {
    set inst [lindex $entry 2]
    set name_inst [$inst getName]
    if {$name_inst in $second} continue
    if {[info exists second_stage($name_inst)]} {
      lappend units [list $inst $second_stage($name_inst)]
    } else {
      lappend units [list $inst]
    }
  }

  set left    [llength $members]
  set count   $chain_count($name)
  set short   [expr {$left / $count}]
  set chain   {}
  foreach unit $units {
    lappend chain {*}$unit
    set last [lindex $chain end]
    set length [llength $chain]
    set after [expr {$left - $length}]
    set rest [expr {$count - 1}]
    if {$rest == 0 || [info exists first_stage([$last getName])]} continue
    if {$length >= $short && $length <= $short + 1
        && $after >= $rest * $short && $after <= $rest * ($short + 1)} {
      lappend chains [list $name $chain]
      set left $after
      set count $rest
      set chain {}
    } elseif {$length > $short + 1} {
      error "scan_stitch: chains of $name cannot be balanced around [$last getName]"
    }
  }
  if {[llength $chain]} {
    if {[info exists first_stage([[lindex $chain end] getName])]} {
      error "scan_stitch: last chain of $name ends on a synchronizer's first stage"
    }
    lappend chains [list $name $chain]
  }
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "scan_stitch: [llength $chains] chains made, $::env(SCAN_CHAINS) wanted"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# scan_out is tied low in the RTL. Its tie cell and buffer go once the port
# takes the last flop of its chain.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$bterm getNet]
}

proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} return
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [lindex $inputs 0]
    if {$net eq ""} return
  }
}

set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain domain flops "first / last"]
set index 0
foreach entry $chains {
  lassign $entry name chain
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_driver $tied
  puts $report [format "%-6d %-6s %7d  %s / %s" $index $name [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts "scan_stitch: [llength $flops] flops in $index chains, [array size first_stage] synchronizer first stages kept off chain ends"
