# Top power grid. Under the top's own cells (band, channels, east region)
# the M1 and M2 rails are tied by M3 straps to M4 stripes and on to M7
# straps. M8 runs over the lanes' supply pins and M9 under the bumps. STA
# is reached by the M7 straps, the lanes by columns of stacked vias.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set halo $::env(MACRO_HALO)
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

# Partitions whose M6 supply pins are of minimum width (the lanes, whose
# straps sit between the reserved tracks) take via columns; the others
# (STA) take the M7 straps.
proc supply_pin_boxes {inst name} {
  if {[$inst getOrient] ne "R0"} {
    error "top grid: [$inst getName] is not placed R0"
  }
  lassign [$inst getOrigin] x y
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "M6"} {
        lappend boxes [list [expr {$x + [$geometry xMin]}] [expr {$y + [$geometry yMin]}] \
          [expr {$x + [$geometry xMax]}] [expr {$y + [$geometry yMax]}]]
      }
    }
  }
  return [lsort -integer -index 1 $boxes]
}

set lanes {}
set straps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [lindex [supply_pin_boxes $inst VDD] 0] x_min y_min x_max y_max
  if {$y_max - $y_min == [$m6 getWidth]} {
    lappend lanes $inst
  } else {
    lappend straps $inst
  }
}
if {![llength $lanes] || [llength $straps] != 1} {
  error "top grid: expected lanes with minimum-width M6 pins and one partition with wide ones"
}
set sta [lindex $straps 0]
set lanes [lmap pair [lsort -integer -index 1 [lmap inst $lanes {list $inst [[$inst getBBox] xMin]}]] {lindex $pair 0}]
set lane [lindex $lanes 0]

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The band's long nets run on M4 and M6. A strap on M5 would land a via on M4
# at every rail, and an M6 strap would take whole tracks, so the rails reach
# M7 through M3 straps and a few M4 stripes instead. The M3 straps stand
# 2.16 um apart. At 1.08 um the drop fell by a tenth of a percent (run
# grid-1), but the legaliser could no longer place the merge fence's cells
# (DPL-0017, runs/ifw_top_place.rst, fence-6). The M4 stripes come one of each net
# every 8.64 um, VSS 2.16 um above VDD, so that both lie within 2.2 um of
# the band's north edge, where the clock trunk and the lanes' taps sit.
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.07 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid top -layer M4 -width 0.12 -spacing 2.04 -pitch 8.64 -offset 4.32 -snap_to_grid

# M7 straps, a VDD and VSS pair every 8.64 um at the least spacing, with
# one pair astride STA's centre, since the top's drop analysis feeds a
# partition at the middle of each of its pins. They stop at the lanes.
set m7_width 0.544
set m7_spacing 0.072
set m7_pitch 8.64
set sta_middle [expr {([um [[$sta getBBox] xMin]] + [um [[$sta getBBox] xMax]]) / 2}]
set m7_first [expr {$sta_middle - ($m7_width + $m7_spacing) / 2 - $core_west}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {fmod($m7_first, $m7_pitch)}]

# M8 straps lie over the lanes' supply pins, VSS and VDD alternating every
# 2.688 um, so that a single column of stacked vias can serve both nets.
# They are as wide as the 1 um spacing of wide M8 allows.
set vss_pins [supply_pin_boxes $lane VSS]
set vdd_pins [supply_pin_boxes $lane VDD]
set m8_pitch [um [expr {[lindex $vss_pins 1 1] - [lindex $vss_pins 0 1]}]]
set vss_middle [um [expr {([lindex $vss_pins 0 1] + [lindex $vss_pins 0 3]) / 2}]]
set vdd_middle [um [expr {([lindex $vdd_pins 0 1] + [lindex $vdd_pins 0 3]) / 2}]]
set m8_width 1.68
if {abs($vdd_middle - $vss_middle - $m8_pitch / 2) > 1e-6} {
  error "top grid: the lane's VDD pins are not half way between its VSS pins"
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {fmod($vss_middle - $core_south, $m8_pitch)}] -starts_with GROUND

# M9 straps, 20 pairs to a lane pitch and as wide as their spacing allows,
# so that each lane's centre lies between a VDD and a VSS strap
set lane_pitch [um [expr {[[[lindex $lanes 1] getBBox] xMin] - [[[lindex $lanes 0] getBBox] xMin]}]]
set m9_pitch [expr {$lane_pitch / 20}]
set m9_width 1.9
set lane_middle [expr {([um [[$lane getBBox] xMin]] + [um [[$lane getBBox] xMax]]) / 2}]
set m9_first [expr {$lane_middle - $m9_pitch / 4 - $core_west}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {fmod($m9_first, $m9_pitch)}]

# Vias from V6 upwards are spaced out by -cut_pitch, since the generated
# arrays break the kit's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M4}
add_pdn_connect -grid top -layers {M4 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# STA: its M6 supply pins to the M7 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [[$sta getMaster] getName]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The partitions' abstracts leave parts of M3 and M4 open above their SRAMs,
# so obstructions keep the top's straps off them, and off the rows' keep-out
# beside them, while the grid is built. M7 is kept off the lanes, which get
# their via columns below.
set keep_out {}
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [concat $lanes $sta] {
  set box [$inst getBBox]
  foreach layer {M3 M4} {
    lappend keep_out [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] - $halo_dbu}] [$box yMin] [expr {[$box xMax] + $halo_dbu}] [$box yMax]]
  }
}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend keep_out [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# Lane via columns: a stack of V6, an M7 pad and V7 on every supply pin,
# VSS and VDD in turn, at the middle of the pins and every 8.64 um from it.
# The pins are of minimum width, so a strap of one net beside the other's
# column would feed the middle of a pin through up to 4 um of 32 nm M6.
# The kit's V6 layer gives no width, so the 32 nm cut and 11 nm enclosure
# of its M7_M6 rule are written out.
set cut_size [ord::microns_to_dbu 0.032]
set enclosure [ord::microns_to_dbu 0.011]
set cut_pitch [ord::microns_to_dbu 0.078]
set pad_half_width [expr {[ord::microns_to_dbu $m7_width] / 2}]
set pad_half_height [expr {[ord::microns_to_dbu $m8_width] / 2}]
set columns 7
set m8_rows [expr {($pad_half_height * 2 - $cut_size) / $cut_pitch + 1}]

proc cut_array {via layer columns rows pitch size} {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {($column - ($columns - 1) / 2.0) * $pitch}]
      set y [expr {($row - ($rows - 1) / 2.0) * $pitch}]
      odb::dbBox_create $via $layer [expr {round($x - $size / 2.0)}] [expr {round($y - $size / 2.0)}] \
        [expr {round($x + $size / 2.0)}] [expr {round($y + $size / 2.0)}]
    }
  }
}

set pin_via [odb::dbVia_create $block lane_v6_stack]
odb::dbBox_create $pin_via $m6 -$pad_half_width [expr {-$cut_size / 2}] $pad_half_width [expr {$cut_size / 2}]
cut_array $pin_via [$tech findLayer V6] $columns 1 $cut_pitch $cut_size
odb::dbBox_create $pin_via $m7 -$pad_half_width [expr {-$cut_size / 2 - $enclosure}] \
  $pad_half_width [expr {$cut_size / 2 + $enclosure}]

set strap_via [odb::dbVia_create $block lane_v7_stack]
odb::dbBox_create $strap_via $m7 -$pad_half_width -$pad_half_height $pad_half_width $pad_half_height
cut_array $strap_via [$tech findLayer V7] $columns $m8_rows $cut_pitch $cut_size
odb::dbBox_create $strap_via $m8 -$pad_half_width -$pad_half_height $pad_half_width $pad_half_height

set column_pitch [ord::microns_to_dbu $m7_pitch]
foreach inst $lanes {
  foreach name {VSS VDD} {
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach pin [supply_pin_boxes $inst $name] {
      lassign $pin x_min y_min x_max y_max
      set middle [expr {($x_min + $x_max) / 2}]
      set y [expr {($y_min + $y_max) / 2}]
      set reach [expr {($x_max - $x_min) / 2 - $pad_half_width}]
      for {set step [expr {-($reach / $column_pitch)}]} {$step <= $reach / $column_pitch} {incr step} {
        set x [expr {$middle + $step * $column_pitch}]
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$y - $pad_half_height}] \
          [expr {$x + $pad_half_width}] [expr {$y + $pad_half_height}] STRIPE
        odb::dbSBox_create $swire $pin_via $x $y STRIPE
        odb::dbSBox_create $swire $strap_via $x $y STRIPE
      }
    }
  }
}
