# Placement: repair, legalisation and timing at placement
source $::env(FLOW_DIR)/common.tcl

read_db $out/3_1_global_place.odb
read_timing
set_kit_rules
read_sdc_strict $::env(SDC_FILE)
set_parasitics
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# a level's own fences after global placement (PLACE_SCRIPT)
if {$::env(PLACE_SCRIPT) ne ""} {
  source $::env(FLOW_DIR)/$::env(PLACE_SCRIPT)
  place_regions
}
estimate_parasitics -placement

# electrical repair, with 10% margin on slew and capacitance
repair_design -slew_margin 10 -cap_margin 10
global_connect

# legalisation
legalize
improve_placement
optimize_mirroring

# Legalisation lengthens a few nets past the slew limit, so they are repaired
# once more and the new buffers legalised.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
legalize
global_connect
check_placement -verbose -report_file_name $out/reports/place_violations.txt

# timing with placement parasitics and ideal clocks
estimate_parasitics -placement
write_timing_report $out/reports/place_timing.txt "placement, placement parasitics, ideal clocks"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $out/reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt

# area and utilization
lassign [design_area_report] cell_count cell_area macro_area core_area
set report [open $out/reports/place_area.txt w]
puts $report "cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
close $report

write_db $out/3_place.odb
write_def $out/3_place.def
# KLayout finds LEFs relative to the DEF, so their paths are made absolute.
# A wide die gets 3 pixels a micron.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set lefs [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {file normalize $lef}]
exec >@ stdout 2>@ stderr $::env(FLOW_PYTHON) $::env(FLOW_DIR)/layout_image.py $out/3_place.def $out/reports/3_place.png \
  --width [expr {max(1200, round(3 * $die_width))}] {*}[concat {*}[lmap lef $lefs {list --lef $lef}]]
