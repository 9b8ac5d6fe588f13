# Detailed route
source $::env(FLOW_DIR)/common.tcl

read_db $out/5_1_global_route.odb
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
# A level may stop the router after a set number of iterations, with the
# reason in its settings.
set iterations {}
if {$::env(ROUTE_END_ITERATION) ne ""} {
  set iterations [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
# a level's own blockages for the router (ROUTE_SCRIPT), for the route only
set kept [[ord::get_db_block] getObstructions]
if {$::env(ROUTE_SCRIPT) ne ""} {
  source $::env(FLOW_DIR)/$::env(ROUTE_SCRIPT)
  route_blockages
}
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/maze.log \
  -or_seed 42 -drc_report_iter_step 10 -verbose 1 {*}$iterations
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {$obstruction ni $kept} {
    odb::dbObstruction_destroy $obstruction
  }
}
check_antennas -report_file $out/reports/route_antennas.txt
write_db $out/5_2_route.odb
