# ifw_top routing over the lanes: the spine's reserved M6 tracks

# Each lane's own M6 tracks around them, as blockages in um from the lane's
# origin, written with its abstract (abstract_obs.py)
proc lane_m6_blockages {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set lef [lsearch -inline -glob $::env(MACRO_LEFS) */$master.lef]
    set path [file dirname $lef]/${master}_m6_blockages.txt
    if {![file exists $path]} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set origin_x [ord::dbu_to_microns $origin_x]
    set origin_y [ord::dbu_to_microns $origin_y]
    set stream [open $path]
    set boxes {}
    set share {}
    foreach line [split [read $stream] \n] {
      if {[regexp {^# open (\d+) of (\d+) } $line -> open total]} {
        set share [list $open $total]
      }
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      lassign $line x_min y_min x_max y_max
      lappend boxes [list [expr {$origin_x + $x_min}] [expr {$origin_y + $y_min}] \
        [expr {$origin_x + $x_max}] [expr {$origin_y + $y_max}]]
    }
    close $stream
    if {![llength $share]} {
      error "route: no open track count in $path"
    }
    lappend found $inst $share $boxes
  }
  return $found
}

# Global routing cannot take the blockages themselves: in probes on run
# full-1's tree database, obstructions one wire wide on a third of a lane's
# M6 tracks took 76% of its M6 capacity, and on two thirds of them, all of
# it, since each takes its neighbours with it. So global routing sees the
# lanes without them, with their M6 capacity cut to the share of tracks
# that they leave open.
#
# The cut is taken from what global routing already leaves over a lane,
# not from the whole gcell. With no cut and no signal net, global routing
# counted 4 of a gcell's 9 M6 tracks free over every lane (3 in a row with
# one of the lane's supply straps) and all 9 over the band, and 9 over
# lane 0 once that lane was deleted (probes e0 and kill on route-6b's tree
# database, runs/ifw_top_route7.rst). The cut of 1 - 742/2174 = 0.649 that
# route-5 and route-6b took on top of that left 1 track in each gcell
# (probe e1), where a lane leaves 3 open to the spine. The share that
# global routing leaves over a lane is set here (free tracks of a gcell's
# nominal ones), and the cut brings it to the open share.
set ::route_lane_m6_left {4 9}
proc route_capacity {} {
  lassign $::route_lane_m6_left left nominal
  foreach {inst share boxes} [lane_m6_blockages] {
    lassign $share open total
    # the open tracks of a nominal gcell, a little under so that rounding
    # down leaves all of them
    set wanted [expr {double($nominal) * $open / $total - 0.05}]
    set adjustment [expr {1.0 - $wanted / $left}]
    if {$adjustment < 0.0} {
      error "route: global routing leaves $left of $nominal M6 tracks over [$inst getName], fewer than the $open of $total open"
    }
    set adjustment [format %.3f $adjustment]
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M6 -adjustment $adjustment
    puts "route capacity: [$inst getName] M6 cut by $adjustment of the $left of $nominal tracks that global routing leaves, $open of $total signal tracks open"
  }
}

# The detailed router takes the blockages as routing obstructions, for the
# route only.
proc route_blockages {} {
  set made {}
  foreach {inst share boxes} [lane_m6_blockages] {
    foreach rect $boxes {
      lappend made [create_obstruction -layer M6 -region $rect]
    }
  }
  puts "route blockages: [llength $made] M6 obstructions over the lanes"
  return $made
}
