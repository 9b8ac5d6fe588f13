# ifw_top partition row: STA, then lanes 0 to 3, west to east above the band
set block [ord::get_db_block]
set core [$block getCoreArea]
set west [um [$core xMin]]
set east [um [$core xMax]]
set north [um [$core yMax]]
set halo $::env(MACRO_HALO)
set channel $::env(CHANNEL_WIDTH)
set row_south $::env(ROW_SOUTH)

# A partition's rows, M2 to M6 tracks and sites continue the top's only from
# an origin on these steps.
set x_step 0.432
set y_step 8.64
foreach {name value step} [list CHANNEL_WIDTH $channel $x_step ROW_SOUTH $row_south $y_step] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "$name $value is not a multiple of $step um"
  }
}

lassign [find_macros sta_stats u_sta 1] sta
set lanes [find_macros flt_lane u_lane* 4]
lassign [macro_size $sta] sta_width row_height
lassign [macro_size [lindex $lanes 0]] lane_width lane_height
if {$row_height != $lane_height || $row_south + $row_height > $north + 1e-6} {
  error "the row of [format %.2f $row_height] um from $row_south does not fit below the core's north edge at $north"
}

proc place_partition {name x y} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# STA first, where the stats and events arrive from the lanes' west pins
set x [expr {ceil($west / $x_step - 1e-9) * $x_step}]
place_partition $sta $x $row_south
set x [expr {$x + $sta_width + $channel}]

# Lanes in order. Their verdict pins face east and their stats pins west, so
# the spine between them runs in the channels and on the reserved M6 tracks.
foreach lane $lanes {
  place_partition $lane $x $row_south
  set row_east [expr {$x + $lane_width}]
  set x [expr {$row_east + $channel}]
}

# The east region beyond lane 3 takes the bridge, register file, table path,
# timestamp, merge and output registers, 2,100 flops with their logic, about
# 1,500 um2 of cells. Below 20 um its rows would be filled past half.
set east_region [expr {$east - $row_east - $halo}]
if {$east_region < 20} {
  error "the east region is [format %.2f $east_region] um wide, less than 20 um"
}

