# Fill, supply connection, final database, netlist and parasitics
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl

read_db $out/5_3_eco.odb
read_timing
set_kit_rules

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $out/reports/final_placement.txt

# The DEF and database are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

set_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_with_cuts $out/6_final.spef
write_timing_report $out/reports/final_timing.txt "routed, extracted parasitics"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $out/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
report_clock_skew -digits 1 > $out/reports/final_skew.txt

lassign [design_area_report] cell_count cell_area macro_area core_area
set report [open $out/reports/final_area.txt w]
puts $report "cells_with_fill $cell_count"
puts $report "cell_area_with_fill_um2 [format %.1f $cell_area]"
close $report

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set lefs [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {file normalize $lef}]
exec >@ stdout 2>@ stderr $::env(FLOW_PYTHON) $::env(FLOW_DIR)/layout_image.py $out/6_final.def $out/reports/6_final.png \
  --width [expr {max(1200, round(3 * $die_width))}] {*}[concat {*}[lmap lef $lefs {list --lef $lef}]]
