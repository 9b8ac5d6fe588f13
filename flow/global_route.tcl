# Global route, then repair with its parasitics
source $::env(FLOW_DIR)/common.tcl

# A level that balances its clock again after global routing
# (ROUTE_CLOCK_BALANCE) does it in a session of its own, the balance
# phase, which routes, balances and writes 5_0_clock_balance.odb; the
# route phase then routes that database again and repairs it. In one
# session, the repair after the balance's edits stopped with EST-0104
# (inconsistent parasitics state, top route-8).
set phase route
if {[info exists ::env(GLOBAL_ROUTE_PHASE)] && $::env(GLOBAL_ROUTE_PHASE) ne ""} {
  set phase $::env(GLOBAL_ROUTE_PHASE)
}
set clock_balance [expr {[info exists ::env(ROUTE_CLOCK_BALANCE)] && $::env(ROUTE_CLOCK_BALANCE) eq "1"}]
if {$phase eq "balance" && !$clock_balance} {
  error "global route: a balance phase for a level without ROUTE_CLOCK_BALANCE"
}
if {$phase eq "route" && $clock_balance} {
  read_db $out/5_0_clock_balance.odb
} else {
  read_db $out/4_cts.odb
}
read_timing
set_kit_rules
set_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# a level's own capacities (ROUTE_SCRIPT)
if {$::env(ROUTE_SCRIPT) ne ""} {
  source $::env(FLOW_DIR)/$::env(ROUTE_SCRIPT)
  route_capacity
}

# A level that may leave overflow to the detailed router says so in its
# settings, with the reason.
set congestion {}
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/reports/congestion.rpt -verbose {*}$congestion

estimate_parasitics -global_routing
# the level's clock balance on the global route's parasitics (ROUTE_SCRIPT)
if {$phase eq "balance"} {
  write_timing_report $out/reports/global_route_before_balance.txt "global route, before the clock balance"
  route_clock_balance $congestion
  write_timing_report $out/reports/global_route_after_balance.txt "global route, after the clock balance"
  write_db $out/5_0_clock_balance.odb
  exit
}
write_timing_report $out/reports/global_route_before_repair.txt "global route, before repair"
# A level whose legalisation moves repair buffers far (the top's, off the
# lanes into the channels beside them) repairs the segments that the move
# made, up to ROUTE_REPAIR_DESIGN_PASSES passes in all, while pins stay
# over the limits: in the top's route-8, 26 of the 35 slew misses left
# after repair were the far ends of segments of 44 to 213 um, 23 of them
# between two repair buffers that the move put in different channels.
proc route_repair_design {congestion tag} {
  global out
  set passes 1
  if {[info exists ::env(ROUTE_REPAIR_DESIGN_PASSES)] && $::env(ROUTE_REPAIR_DESIGN_PASSES) ne ""} {
    set passes $::env(ROUTE_REPAIR_DESIGN_PASSES)
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1} {
      set slew [sta::max_slew_violation_count]
      set cap [sta::max_capacitance_violation_count]
      puts "global route: $tag, before repair pass $pass: $slew slew and $cap capacitance misses"
      if {$slew == 0 && $cap == 0} {
        break
      }
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
    global_route -start_incremental
    legalize
    set report $out/reports/congestion_$tag.rpt
    if {$pass > 1} {
      set report $out/reports/congestion_${tag}_$pass.rpt
    }
    global_route -end_incremental {*}$congestion -congestion_report_file $report
    estimate_parasitics -global_routing
  }
  puts "global route: $tag, after repair: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance misses"
}

# A level whose repair at global route does not finish in a working
# session skips it, with the reason in its settings; its timing after the
# route is then the sign-off's to judge.
if {$::env(ROUTE_REPAIR)} {
  route_repair_design $congestion repair_design
  # A level whose repair_design leaves its incremental global route
  # congested routes the block again before the timing repair
  # (ROUTE_TIMING_REROUTE=1). The timing repair follows each buffer with an
  # incremental route, and where overflow stands anywhere in the block
  # that route runs the global router's overflow loop, buffer by buffer
  # (full-5's top: in FastRoute's maze loop at each hold buffer, after
  # repair_design's routes ended congested).
  if {[info exists ::env(ROUTE_TIMING_REROUTE)] && $::env(ROUTE_TIMING_REROUTE) eq "1"} {
    global_route -congestion_iterations 30 -congestion_report_file $out/reports/congestion_before_timing.rpt \
      -verbose {*}$congestion
    estimate_parasitics -global_routing
    write_timing_report $out/reports/global_route_before_timing.txt "global route again, before the timing repair"
  }
  # A level whose setup slack drops from this route's parasitics to the
  # extracted ones sets a margin of its own here (ROUTE_SETUP_MARGIN).
  set route_setup_margin $::env(SETUP_MARGIN)
  if {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne ""} {
    set route_setup_margin $::env(ROUTE_SETUP_MARGIN)
  }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_last_gasp
  # and likewise for hold (ROUTE_HOLD_MARGIN)
  set route_hold_margin $::env(HOLD_MARGIN)
  if {[info exists ::env(ROUTE_HOLD_MARGIN)] && $::env(ROUTE_HOLD_MARGIN) ne ""} {
    set route_hold_margin $::env(ROUTE_HOLD_MARGIN)
  }
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 50
  global_route -start_incremental
  legalize
  global_route -end_incremental {*}$congestion -congestion_report_file $out/reports/congestion_repair_timing.rpt
  # the timing repair's buffers, once legalised
  if {[info exists ::env(ROUTE_REPAIR_DESIGN_PASSES)] && $::env(ROUTE_REPAIR_DESIGN_PASSES) > 1} {
    estimate_parasitics -global_routing
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
      route_repair_design $congestion repair_design_after_timing
    }
  }
}
global_connect

estimate_parasitics -global_routing
write_timing_report $out/reports/global_route_timing.txt "global route and repair, global route parasitics"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/reports/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $out/reports/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/global_route_electrical.txt
write_guides $out/route.guide
write_db $out/5_1_global_route.odb
