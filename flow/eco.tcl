# ECO on a routed database: edits, then placement of only what changed,
# and the signal nets routed again. The edits are timing and slew repair with extracted parasitics,
# a netlist patch (ECO_EDIT_SCRIPT), or both.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl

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

extract_with_cuts $out/eco_before.spef
write_timing_report $out/reports/eco_before.txt "routed, extracted, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_before_electrical.txt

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


# edits
if {[info exists ::env(ECO_EDIT_SCRIPT)] && $::env(ECO_EDIT_SCRIPT) ne ""} {
  source $::env(ECO_EDIT_SCRIPT)
}
if {$::env(ECO_REPAIR)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# New cells of a netlist patch come unplaced: each starts at the middle of
# the placed pins it connects to, cells that reach only other new cells
# once those have a place.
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

# Every signal net is routed again, globally and in detail. With the other
# nets' wires kept, the detailed router counted about 653,000 violations a
# third into its first iteration on STA in three trials (every net's
# guides, guides for the changed nets only, and no edit at all); the cause
# was not found. From the routed database's own guides, which the detailed
# router has reshaped, the lane's first two iterations left 79,461 and
# 76,401 violations, against 26,816 and 12,890 in its first route, so a
# new global route gives the guides.
if {[llength $stage_changed]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$::env(ROUTE_SCRIPT) ne ""} {
    source $::env(FLOW_DIR)/$::env(ROUTE_SCRIPT)
    route_capacity
  }
  set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set congestion {}
  if {$::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion -allow_congestion
  }
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $out/reports/eco_congestion.rpt {*}$congestion

  set iterations {}
  if {$::env(ROUTE_END_ITERATION) ne ""} {
    set iterations [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
  }
  set kept [$block getObstructions]
  if {$::env(ROUTE_SCRIPT) ne ""} {
    route_blockages
  }
  detailed_route -output_drc $out/reports/eco_route_drc.rpt -or_seed 42 -verbose 1 {*}$iterations
  foreach obstruction [$block getObstructions] {
    if {$obstruction ni $kept} {
      odb::dbObstruction_destroy $obstruction
    }
  }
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
