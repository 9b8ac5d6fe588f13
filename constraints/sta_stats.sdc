# sta_stats timing constraints (ps, fF). Mode from SIGNOFF_MODE: func, shift,
# or flow, which is func with the test controls left free, so that placement
# and repair also buffer scan_en and repair the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift flow}} {
  error "sta_stats.sdc: unknown mode $mode"
}

# core_clk
if {$mode ne "shift"} {
  set period 1176
} else {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they are derated by 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# test controls
if {$mode eq "func"} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift mode: every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift mode: test mode is on.
  set_case_analysis 1 [get_ports test_mode]
}

# Views are written without port drivers or loads, since the top gives its own.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

# Every port is registered next to its pin, so 60% of the functional
# period (706 ps) is left outside in both directions.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 706

# The top drives every functional input from a register of its spine,
# clocked with this partition's registers, so an input changes no earlier
# than that register's clock-to-output: at least 28.8 ps for SDFHx1 at the
# fast corner. Hold is checked against 25 ps of it. The reset and the test
# inputs come from the top's pins through muxes and keep 0.
set hold_from_register 25

# updates and events from the lanes, credits back
set lanes_in [get_ports {upd_valid* upd_counter* upd_len* evt_valid* evt_data*}]
set_input_delay {*}$outside -max $budget $lanes_in
set_input_delay {*}$outside -min $hold_from_register $lanes_in
set_output_delay {*}$outside -max $budget [get_ports upd_credit*]
set_output_delay {*}$outside -min 0 [get_ports upd_credit*]

# table and register path, interrupt, reset
set spine_in [get_ports {cfg_*}]
set_input_delay {*}$outside -max $budget $spine_in
set_input_delay {*}$outside -min $hold_from_register $spine_in
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set spine_out [get_ports {rdb_* irq}]
set_output_delay {*}$outside -max $budget $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# scan
set scan_in [get_ports scan_in*]
set_input_delay {*}$outside -max $budget $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set test_controls [get_ports {scan_en test_mode}]
if {$mode ne "flow"} {
  set_input_delay {*}$outside -max $budget $test_controls
} else {
  # The flow's own mode leaves the test controls free. They change only
  # between shift and capture, at the tester's pace, and are held in both
  # signed-off modes, so here they get the whole period, as at the top.
  set_input_delay {*}$outside -max 0 $test_controls
}
set_input_delay {*}$outside -min 0 $test_controls
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
