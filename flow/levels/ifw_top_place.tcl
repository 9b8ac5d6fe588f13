# ifw_top spine stages: a fence in each channel, made after global placement

# The channels lie between the partitions, their rows a halo from each.
# Every cell marked for a channel at the floorplan (levels/ifw_top_regions.tcl)
# joins its fence and is moved into it, so that the legaliser places it there.
proc place_regions {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set core [$block getCoreArea]
  set partitions [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  set row_south [ord::microns_to_dbu $::env(ROW_SOUTH)]
  set members {}
  foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst spine_stage]
    if {$property ne "NULL"} {
      dict lappend members [$property getValue] $inst
    }
  }
  dict for {channel insts} $members {
    set west [expr {[[[lindex $partitions $channel 0] getBBox] xMax] + $halo}]
    set east [expr {[[[lindex $partitions [expr {$channel + 1}] 0] getBBox] xMin] - $halo}]
    set north [$core yMax]
    set region [odb::dbRegion_create $block spine_$channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west $row_south $east $north
    set group [odb::dbGroup_create $region spine_$channel]
    set moved 0
    foreach inst $insts {
      $group addInst $inst
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set new_x [expr {min(max($x, $west), $east - [$master getWidth])}]
      set new_y [expr {min(max($y, $row_south), $north - [$master getHeight])}]
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
    puts "fence spine_$channel: [llength $insts] instances, $moved moved into it"
  }

  # Other cells that global placement put in a channel, or over a
  # partition where there are no rows, go down to the band below, so that
  # the legaliser neither takes them into a fence nor has to carry them
  # past the reach it is allowed (up to 145 um from the core's north edge).
  set boxes {}
  foreach region [$block getRegions] {
    if {[string match spine_* [$region getName]]} {
      lappend boxes [lindex [$region getBoundaries] 0]
    }
  }
  foreach pair $partitions {
    lappend boxes [[lindex $pair 0] getBBox]
  }
  set evicted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setLocation $x [expr {$row_south - [[$inst getMaster] getHeight]}]
        incr evicted
        break
      }
    }
  }
  puts "spine fences: $evicted other cells moved down to the band"
}
