# flt_lane SRAM stack and the spine's M6 tracks
set core [[ord::get_db_block] getCoreArea]
set west [um [$core xMin]]
set east [um [$core xMax]]
set south [um [$core yMin]]
set north [um [$core yMax]]
set halo $::env(MACRO_HALO)

# Profile words at the south edge, where the payload enters. Their pins face
# each other across the crossbar and compare logic.
lassign [find_macros fakeram7_64x256 *select* 1] select
lassign [find_macros fakeram7_64x256 *mask* 1] mask
lassign [macro_size $select] profile_width profile_height
place_sram $select $west $south MY
place_sram $mask [expr {$east - $profile_width}] $south R0

# Rule pair in the west half across the hash and tag logic, bucket pair in
# the east half across the bucket logic, all flush with the north edge
lassign [find_macros fakeram_256x128 *rule* 2] rule_west rule_east
lassign [find_macros fakeram_256x128 *bucket* 2] bucket_west bucket_east
lassign [macro_size $rule_west] column_width column_height
set column_south [expr {$north - $column_height}]
# The inner pair stands 7.54 um west of the middle: between the SRAMs'
# 1 um halos the hash and tag column has 8.9 um of rows and the bucket
# column 24 um. With equal columns (17.5 um) the bucket logic (about 1,110
# um2 of cells with its registers, against 170 for the hash and tag
# column, in route-5's placement) filled its column at the placement
# density and spilled across the SRAMs into the other, and its nets took
# the M6 over them: with M6 cut to the share of tracks that the lane may
# use, global routing overflowed in 1,292 gcells (trial gr-C2); 4.54 um
# west with 2 um halos, in 365 (trial t3, runs/flt_lane_route6.rst). With
# 1 um halos the pair moved 3 um further, so that the hash and tag column
# keeps that width and the freed rows go to the bucket column (trial w75,
# runs/flt_lane_route7.rst).
set middle [expr {($west + $east) / 2 - 7.54}]
place_sram $rule_west $west $column_south MY
place_sram $rule_east [expr {$middle - $halo - $column_width}] $column_south R0
place_sram $bucket_west [expr {$middle + $halo}] $column_south MY
place_sram $bucket_east [expr {$east - $column_width}] $column_south R0

# Every third M6 track is left to the top's verdict and config spine.
reserve_tracks M6 3
