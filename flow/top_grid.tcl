# Top power grid. Under the top's own cells (band, channels, east region)
# the M1 and M2 rails are tied by M3 straps to M4 stripes and on to the M7
# straps. M7, M8 and M9 run over the whole die, and the M7 straps take the
# partitions' M6 supply pins where they cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)
set partitions [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [um [[$inst getBBox] xMin]]
}]]

# M7 straps, a VDD and VSS pair every 8.64 um, 2.16 um apart, the first
# pair about the middle of the channel between STA and lane 0. The lanes
# repeat every 116.64 um, 13.5 strap pitches, so the other channels hold a
# pair about their middle or about their edges.
set m7_pitch 8.64
set m7_pair 2.16
set m7_width 0.544
set first [lindex $partitions 0 0]
set second [lindex $partitions 1 0]
set channel_middle [expr {([um [[$first getBBox] xMax]] + [um [[$second getBBox] xMin]]) / 2}]
set m7_offset [expr {fmod($channel_middle - $m7_pair / 2 - [um [$core xMin]], $m7_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The band's long nets run on M4 and M6. A strap on M5 would land a via on M4
# at every rail, and an M6 strap would take whole tracks, so the rails reach
# M7 through M3 straps and a few M4 stripes instead, one of each net every
# 8.64 um.
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.07 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid top -layer M4 -width 0.12 -spacing 4.2 -pitch 8.64 -offset 2.16 -snap_to_grid

# over everything
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pair - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4 -snap_to_grid
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 19.136 -pitch 41.472 -offset 10.368 -snap_to_grid

# Vias from V6 upwards are spaced out by -cut_pitch, since the generated
# arrays break the kit's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M4}
add_pdn_connect -grid top -layers {M4 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins to the M7 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(HARDENED_BLOCKS)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The partitions' abstracts leave parts of M3 and M4 open above their SRAMs,
# so obstructions keep the top's straps off them, and off the rows' keep-out
# beside them, while the grid is built.
set keep_out {}
set halo_dbu [ord::microns_to_dbu $halo]
foreach pair $partitions {
  set box [[lindex $pair 0] getBBox]
  foreach layer {M3 M4} {
    lappend keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $halo_dbu}] [$box yMin] [expr {[$box xMax] + $halo_dbu}] [$box yMax]]
  }
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}
