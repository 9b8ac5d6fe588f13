# ECO on a routed database: edits, then placement of only what changed,
# an incremental global route of the nets whose pins changed or moved, and
# a detailed route of the whole block on the guides around the clock
# wires that the edits leave alone, which are handed to the router as
# ROUTED. The stage stops with an error when a net that it took the wire
# of, or handed over with its wire, ends the route without one
# (net_wires.tcl), and the clock report (eco_clock.txt) counts every
# clock wire that changed. The edits are timing and slew repair with
# extracted parasitics (ECO_SPEF, written from the same database in a
# session of its own, since extraction rewrites the wires that it reads),
# a netlist patch (ECO_EDIT_SCRIPT), or both.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_wires.tcl

# Nets of the clock network: from each clock's sources through every cell
# whose output the timer counts as clock (buffers, inverters, clock gates)
# down to the clock pins, and every net that the database marks as clock.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set name [get_full_name $source]
      set term [$block findBTerm $name]
      if {$term eq "NULL"} {
        set term [$block findITerm $name]
      }
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend pending [$term getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [sta::is_clock [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] 1
    }
  }
  return [dict keys $found]
}

# Wire length in um and a checksum of the wire's encoding, {0 0} unrouted
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 0}
  }
  set codes {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  # decoder opcodes: 0 to 3 start a path, 4 and 5 are points, 12 ends
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$opcode <= 3} {
      set last {}
    }
  }
  rename $decoder ""
  return [list [format %.2f [ord::dbu_to_microns $length]] [zlib crc32 $codes]]
}

# Insertion delay of every register clock pin, by clock and corner in ps:
# {clock {corner {register latency}}}, with the port registers marked.
# Latency is midway between early and late, as the constraints' helper
# (::clock_arrival) and sign-off count it. Port registers are those whose
# D pin an input port reaches, or that reach an output port, through
# logic; scan enable and scan inputs reach only SE and SI pins.
proc clock_insertion {} {
  set by_instance {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set instance [sta::get_full_name [$pin instance]]
      dict for {corner time} $corners {
        dict set by_instance $clock $corner $instance [sta::time_sta_ui $time]
      }
    }
  }
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set port_registers [sta::get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      continue
    }
    dict set port_registers [sta::get_full_name [$pin instance]] 1
  }
  return [list $by_instance $port_registers]
}

# One line of figures for a clock at a corner, in ps
proc clock_insertion_figures {latencies port_registers} {
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set ports {}
  dict for {instance latency} $latencies {
    if {[dict exists $port_registers $instance]} {
      lappend ports $latency
    }
  }
  set spread 0.0
  foreach latency $ports {
    set spread [expr {max($spread, abs($latency - $mean))}]
  }
  set port_min [expr {[llength $ports] ? [tcl::mathfunc::min {*}$ports] : 0.0}]
  set port_max [expr {[llength $ports] ? [tcl::mathfunc::max {*}$ports] : 0.0}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [llength $ports] $port_min $port_max $spread]
}

# Report of the clock before and after the stage: insertion delay and port
# register spread for each clock and corner, and what became of each clock
# net's wire
proc write_clock_report {path before after wires_before wires_after rerouted} {
  lassign $before latencies_before ports_before
  lassign $after latencies_after ports_after
  set stream [open $path w]
  puts $stream "Clock insertion delay at the register clock pins (ps), before the stage on the"
  puts $stream "base's extraction and after it on an extraction of the stage's database."
  puts $stream "Port registers: D pin reached from an input port, or output reaching an"
  puts $stream "output port. Spread: the largest distance of a port register from the"
  puts $stream "mean of all the clock's registers."
  set labels {registers {insertion min} {insertion max} {insertion mean} {port registers} \
    {port registers min} {port registers max} {port spread}}
  dict for {clock corners} $latencies_before {
    dict for {corner registers_before} $corners {
      if {![dict exists $latencies_after $clock $corner]} {
        continue
      }
      set registers_after [dict get $latencies_after $clock $corner]
      set figures_before [clock_insertion_figures $registers_before $ports_before]
      set figures_after [clock_insertion_figures $registers_after $ports_after]
      puts $stream ""
      puts $stream [format "%-34s %10s %10s" "$clock $corner" before after]
      foreach label $labels value_before $figures_before value_after $figures_after {
        if {[string is integer $value_before]} {
          puts $stream [format "%-34s %10d %10d" $label $value_before $value_after]
        } else {
          puts $stream [format "%-34s %10.1f %10.1f" $label $value_before $value_after]
        }
      }
      set largest 0.0
      set worst ""
      dict for {instance latency} $registers_before {
        if {[dict exists $registers_after $instance]} {
          set change [expr {[dict get $registers_after $instance] - $latency}]
          if {abs($change) >= abs($largest)} {
            set largest $change
            set worst $instance
          }
        }
      }
      puts $stream [format "%-34s %21.1f  %s" "largest change at a base register" $largest $worst]
    }
  }

  set kept 0
  set moved {}
  dict for {name signature} $wires_before {
    if {$name in $rerouted} {
      continue
    }
    if {![dict exists $wires_after $name]} {
      lappend moved [list $name [lindex $signature 0] gone]
    } elseif {[dict get $wires_after $name] eq $signature} {
      incr kept
    } else {
      lappend moved [list $name [lindex $signature 0] [lindex [dict get $wires_after $name] 0]]
    }
  }
  puts $stream ""
  puts $stream "clock nets [dict size $wires_before]"
  puts $stream "clock wires kept as they were $kept"
  puts $stream "clock wires that the router changed [llength $moved]"
  foreach item $moved {
    puts $stream [format "  %-40s %10s um %10s um" {*}$item]
  }
  puts $stream "clock nets routed again, since their pins changed [llength $rerouted]"
  foreach name $rerouted {
    set length_after [expr {[dict exists $wires_after $name] ? [lindex [dict get $wires_after $name] 0] : "gone"}]
    puts $stream [format "  %-40s %10s um %10s um" $name [lindex [dict get $wires_before $name] 0] $length_after]
  }
  close $stream
}

read_db $::env(ECO_DB)
remove_fillers
read_timing
set_kit_rules
set_parasitics
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set block [ord::get_db_block]

# Placement estimates first, then the extracted parasitics over them: the
# nets that the edits make or change are estimated again from their pins,
# the others keep the extraction. With the extraction alone, a new net had
# no wire capacitance and a split one kept its whole old wire (probe
# eco_paras on lane trial r8b: a buffer put 48 um from its load read 0 fF
# of wire, against 8.3 fF estimated), so hold repair put weak delay cells
# on long wires; r8b's final timing read 817 ps of slew at a scan input.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
write_timing_report $out/reports/eco_before.txt "routed, extracted, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_before_electrical.txt

# clock nets, their wires and insertion delay before the edits
set stage_clock_nets {}
foreach name [clock_network_nets] {
  dict set stage_clock_nets $name [wire_signature [$block findNet $name]]
}
set stage_insertion_before [clock_insertion]
puts "eco: [dict size $stage_clock_nets] clock nets"

# What stands now, so that only new and resized cells move. The names are
# the stage's own, since an edit script runs in the same scope.
set stage_masters {}
foreach inst [$block getInsts] {
  dict set stage_masters [$inst getName] [[$inst getMaster] getName]
}
set stage_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set stage_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}


# The global router follows the edits from here, from the routed
# database's guides. A level with ECO_GLOBAL_ROUTE=full routes globally
# again after the edits instead: on the top's route-11 the incremental
# route stopped the setup repair at its first move with GRT-0703 (no
# segment of the routing connects to the pin position).
set stage_full_route [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] && $::env(ECO_GLOBAL_ROUTE) eq "full"}]
if {$::env(ROUTE_SCRIPT) ne ""} {
  source $::env(FLOW_DIR)/$::env(ROUTE_SCRIPT)
  route_capacity
}
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {!$stage_full_route} {
  global_route -start_incremental
}

# edits
if {[info exists ::env(ECO_EDIT_SCRIPT)] && $::env(ECO_EDIT_SCRIPT) ne ""} {
  source $::env(ECO_EDIT_SCRIPT)
  # New cells of a netlist patch come unplaced: each starts at the middle of
  # the placed pins it connects to, cells that reach only other new cells
  # once those have a place. This comes before the repair, which otherwise
  # saw the new cells at the origin (eco1's first layout: the token field's
  # new gates read -41.7 ps once routed, after a repair that found no setup
  # violation).
  for {set pass 0} {$pass < 10} {incr pass} {
    set waiting 0
    foreach inst [$block getInsts] {
      if {[$inst isPlaced]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        incr waiting
        continue
      }
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
    }
    if {!$waiting} {
      break
    }
  }
  # A load that the patch put on a base net more than 20 um from its driver
  # goes behind a buffer beside the driver, so that the base path keeps its
  # wire. In eco1's layouts c and d a new OR4 stood 100 um from the OR3x1
  # that drives a setup path of 44 ps slack, and the routed branch (214 um,
  # 39.9 fF) took that path to -40.7 ps. Clock nets are left out: a new
  # register joins its leaf directly. The estimate comes first, since the
  # patch's direct edits leave the parasitics inconsistent (EST-0104 below).
  estimate_parasitics -placement
  set isolated 0
  foreach net [$block getNets] {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {[$net isSpecial] || ![dict exists $stage_pins $name] || $driver eq "NULL"
        || [dict exists $stage_clock_nets $name]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far 0
    set new_loads {}
    foreach iterm [$net getITerms] {
      set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {![$iterm isInputSignal] || $pin in [dict get $stage_pins $name]} {
        continue
      }
      lappend new_loads [join $pin /]
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 20]} {
        set far 1
      }
    }
    if {$far} {
      insert_buffer -buffer_cell $::env(BUFFER_CELL) -net $name -load_pins [get_pins $new_loads] \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name eco_isolate_$isolated -net_name eco_isolate_${isolated}_net
      incr isolated
    }
  }
  puts "eco: $isolated base nets' new loads behind a buffer"

  # The patch edits the database directly, and the repair after it then
  # stopped with EST-0104 (inconsistent parasitics state; STA's eco2, and
  # again when a changed net was only reconnected), so the parasitics are
  # estimated again once the patch stands. read_spef then drops every
  # parasitic that its file does not hold: a new net read no wire, and a
  # base net that the patch changed kept its extracted wire to the pins
  # that it had and none to a new load (a probe on eco1's layout d:
  # 17.4 fF estimated, 0 read). So the estimate is written as SPEF, and the
  # extraction read with the new and changed nets' estimate in place of
  # theirs (flow/spef_select.py).
  set patched_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $stage_pins $name] || [dict get $stage_pins $name] ne $pins} {
      lappend patched_nets $name
    }
  }
  set handle [open $out/eco_patched_nets.txt w]
  puts $handle [join $patched_nets \n]
  close $handle
  estimate_parasitics -placement -spef_file $out/eco_estimate.spef
  foreach corner {ss ff} {
    set estimate $out/eco_estimate_$corner.spef
    if {![file exists $estimate]} {
      error "eco: no estimate for corner $corner ($estimate)"
    }
    puts [exec python3 $::env(FLOW_DIR)/spef_select.py --spef $::env(ECO_SPEF) \
      --nets $out/eco_patched_nets.txt --with $estimate --out $out/eco_patched_$corner.spef]
    read_spef -corner $corner $out/eco_patched_$corner.spef
  }
  puts "eco: [llength $patched_nets] nets new or changed by the patch, timed on their estimate"
  write_timing_report $out/reports/eco_patched.txt "routed, extracted, patched, before the repair"
}
# Hold repair puts its cells midway along the net, and a level may keep
# the weak delay cells out of it (ECO_HOLD_DONT_USE): in lane trial r8b the
# stage put HB4xp67 cells 44 um from their loads on input ports' nets,
# whose pins read 572 to 612 ps of slew after the stage's route, although
# the placement estimates under the extraction read them within the limit.
if {$::env(ECO_REPAIR)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  if {[info exists ::env(ECO_HOLD_DONT_USE)] && $::env(ECO_HOLD_DONT_USE) ne ""} {
    set_dont_use $::env(ECO_HOLD_DONT_USE)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# Legalisation moves only the cells that are new or resized.
set stage_moved {}
set stage_locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $stage_masters $name] && [dict get $stage_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend stage_locked $inst
  } elseif {![$inst isFixed]} {
    dict set stage_moved $name 1
  }
}
legalize
foreach inst $stage_locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or that reach a cell that moved
set stage_changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set name [$net getName]
  set changed [expr {![dict exists $stage_pins $name] || [dict get $stage_pins $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $stage_moved [lindex $pin 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend stage_changed $name
  }
}
puts "eco: [dict size $stage_moved] cells placed, [llength $stage_changed] nets changed"

# Every signal net but the clock nets loses its wires and keeps its guide,
# and the detailed router routes the block again on the guides, the
# changed nets' from the incremental global route. A clock net keeps its
# wire unless the edits changed its pins or moved one of its cells (a new
# register on a leaf). Such a net is routed again whole, since the router
# replaced most of a kept leaf wire to reach its new pins anyway.
#
# The kept clock wires are handed to the router as ROUTED, so that it may
# rip them up where a violation names them: on full-3's and full-4's
# revisions it changed 65 of eco1's 472 kept clock wires and 661 of eco2's
# 1,527, and both routes ended with no violation, the lane's own with 3
# (runs/full_3.rst, runs/full_4.rst). With the kept wires FIXED, the
# lane's own route (full-7) ended at 39 violations, since the
# router does not rip up a FIXED wire and the data nets that one crowds
# stay in violation, and a clock net handed back for a second route ended
# it without a wire.
# Keeping every unchanged signal net's wire as well did not converge on
# STA's route-5 (0 to 2,347 violations in the first iteration).
set kept_clock {}
set rerouted_clock {}
if {[llength $stage_changed]} {
  set destroyed_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $stage_clock_nets $name]} {
      if {$name ni $stage_changed} {
        lappend kept_clock $name
        continue
      }
      lappend rerouted_clock $name
    }
    odb::dbWire_destroy [$net getWire]
    lappend destroyed_nets $name
  }
  puts "eco: the wires of [llength $destroyed_nets] nets destroyed, their guides kept; [llength $kept_clock] clock nets keep their wires, [llength $rerouted_clock] changed ones are routed again"
  set congestion {}
  if {$::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion -allow_congestion
  }
  if {$stage_full_route} {
    pin_access
    global_route -congestion_iterations 30 -congestion_report_file $out/reports/eco_congestion.rpt -verbose {*}$congestion
  } else {
    global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt {*}$congestion
  }

  set iterations {}
  if {$::env(ROUTE_END_ITERATION) ne ""} {
    set iterations [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
  }
  set kept [$block getObstructions]
  if {$::env(ROUTE_SCRIPT) ne ""} {
    route_blockages
  }
  detailed_route -output_drc $out/reports/eco_route_drc.rpt -or_seed 42 -verbose 1 {*}$iterations
  # every net whose wire the stage destroyed or handed over has one again
  set unwired [unwired_nets $block [concat $destroyed_nets $kept_clock]]
  if {[llength $unwired]} {
    write_db $out/5_3_eco_unwired.odb
    error "eco: [llength $unwired] nets of two or more pins end the route without a wire\
      (database in 5_3_eco_unwired.odb): [lrange $unwired 0 9]"
  }
  puts "eco: all [expr {[llength $destroyed_nets] + [llength $kept_clock]}] nets destroyed or handed over have a wire after the route"
  foreach obstruction [$block getObstructions] {
    if {$obstruction ni $kept} {
      odb::dbObstruction_destroy $obstruction
    }
  }
} elseif {!$stage_full_route} {
  global_route -end_incremental
}
check_antennas -report_file $out/reports/eco_antennas.txt

set report [open $out/reports/eco_changes.txt w]
puts $report "cells_placed [dict size $stage_moved]"
puts $report "nets_changed [llength $stage_changed]"
foreach name [lsort [dict keys $stage_moved]] {
  puts $report "placed $name [[[$block findInst $name] getMaster] getName]"
}
close $report
write_db $out/5_3_eco.odb

# Clock after the stage, on an extraction of the database just written,
# since extraction rewrites the wires that it reads
set stage_clock_after {}
foreach name [dict keys $stage_clock_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set stage_clock_after $name [wire_signature $net]
  }
}
source $::env(FLOW_DIR)/extract.tcl
extract_with_cuts $out/eco_after.spef
write_clock_report $out/reports/eco_clock.txt $stage_insertion_before [clock_insertion] \
  $stage_clock_nets $stage_clock_after $rerouted_clock
