# Timing repair with the clock tree: setup first, then hold at both corners
source $::env(FLOW_DIR)/common.tcl

read_db $out/4_1_cts.odb
read_timing
set_kit_rules
set_parasitics
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
estimate_parasitics -placement

# With the tree built, the port budgets count from the registers' mean
# clock arrival, so the SDC is read only now.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_report $out/reports/cts_before_repair.txt "clock tree, before repair"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 50

legalize
global_connect
check_placement -verbose -report_file_name $out/reports/cts_repair_violations.txt

estimate_parasitics -placement
write_timing_report $out/reports/cts_timing.txt "clock tree and repair, placement parasitics"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $out/reports/cts_hold_paths.txt
report_clock_skew -digits 1 > $out/reports/cts_repair_skew.txt
lassign [design_area_report] cell_count cell_area macro_area core_area
set report [open $out/reports/cts_area.txt w]
puts $report "cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
close $report
write_db $out/4_cts.odb
