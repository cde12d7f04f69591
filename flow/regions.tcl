# ------------------------------------------------------------------------------
# regions.tcl
# Placement regions of the link bands and core column
# ------------------------------------------------------------------------------

# The regions hold global placement only. Clock, port and repair buffers join
# no group, and legalization would keep them out of every band.
proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

if {$::env(BAND_REGIONS) ne "1"} {
  return
}
source $::env(PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------

# Registers keep their hierarchical names. An unnamed gate takes the unit of
# the first named cell that it feeds. The link clock's root cells stand beside
# the keep-out in band 0, and the core's roots and any cell that feeds no
# named cell go with the core units.
proc region_of {name} {
  if {[regexp $::env(LINK_PATTERN) $name -> link]} { return link_$link }
  if {[regexp $::env(LINK_ROOT_PATTERN) $name]} { return link_0 }
  return core
}
array set region_unit {}
set region_queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match _* [$inst getName]]} continue
  set region_unit([$inst getName]) [region_of [$inst getName]]
  lappend region_queue $inst
}
while {[llength $region_queue]} {
  set region_next {}
  foreach inst $region_queue {
    set label $region_unit([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[info exists region_unit([$source getName])] || [[$source getMaster] isBlock]} continue
        set region_unit([$source getName]) $label
        lappend region_next $source
      }
    }
  }
  set region_queue $region_next
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Each link's band runs from the core's west edge to the core column. The
# core units join no group, so the placer keeps them to the column, the only
# core area that no region takes.
lassign $plan_core core_left core_bottom core_right core_top
proc box_dbu {values} {
  lmap value $values { expr {round($value * $::dbu)} }
}
for {set link 0} {$link < $::env(LINKS)} {incr link} {
  set region_boxes(link_$link) [list $core_left [lindex $plan_band_edges $link] $plan_column_left \
    [lindex $plan_band_edges [expr {$link + 1}]]]
}
foreach name [lsort [array names region_boxes]] {
  set region [odb::dbRegion_create $block region_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[box_dbu $region_boxes($name)]
  set region_group($name) [odb::dbGroup_create $region group_$name]
  set region_members($name) 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  if {![info exists region_unit($name)] || $region_unit($name) eq "core"} continue
  $region_group($region_unit($name)) addInst $inst
  incr region_members($region_unit($name))
}
foreach name [lsort [array names region_boxes]] {
  puts [format "regions: %-7s %6d cells in %s" $name $region_members($name) [lmap value $region_boxes($name) { format %.3f $value }]]
}
