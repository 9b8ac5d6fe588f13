# flt_lane placement regions
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)
lassign [find_macros fakeram7_64x256 *select* 1] select
lassign [find_macros fakeram7_64x256 *mask* 1] mask

# The table path's word register writes all six SRAMs. Left free, the
# placer put it beside the bucket pair, so 130 of its nets crossed the rule
# and bucket SRAMs to the rule pair on M6, the only horizontal layer over
# an SRAM, where global routing overflowed. Between the profile SRAMs it
# reaches both columns on vertical layers.
# A strip at the top of the space between them, as wide as the space and
# tall enough for the path at 60% density.
set members [lmap name [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_table_path.*] {
  $block findInst $name
}]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set west [expr {[um [[[$block findInst $select] getBBox] xMax]] + $halo}]
set east [expr {[um [[[$block findInst $mask] getBBox] xMin]] - $halo}]
set north [expr {[um [[[$block findInst $select] getBBox] yMax]] - 1}]
set height [expr {ceil($area / 0.6 / ($east - $west) / 0.27) * 0.27}]
fence_region table_path [list $west [expr {$north - $height}] $east $north] $members
