# ECO on a routed database: edits, then placement of only what changed,
# and the signal nets routed again from their guides. The edits are timing and slew repair with extracted parasitics,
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

# What stands now, so that only new and resized cells move and only their
# nets are routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

if {$::env(ROUTE_SCRIPT) ne ""} {
  source $::env(FLOW_DIR)/$::env(ROUTE_SCRIPT)
  route_capacity
}
global_route -start_incremental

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
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![$inst isFixed]} {
    dict set moved $name 1
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or that reach a cell that moved, get new guides.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# The router is run on all signal nets again, from their guides. With the
# other nets' wires kept, it counted about 653,000 violations a third into
# its first iteration on STA in three trials: with every net's guides, with
# guides for the nets routed again only, and with no edit at all (a
# copy of run full-1's database, about 660,000). The cause was not found.
puts "eco: [dict size $moved] cells placed, [llength $touched] nets with new guides"
if {[llength $touched]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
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
  foreach obstruction [$block getObstructions] {
    if {$obstruction ni $kept} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
check_antennas -report_file $out/reports/eco_antennas.txt

set report [open $out/reports/eco_changes.txt w]
puts $report "cells_placed [dict size $moved]"
puts $report "nets_with_new_guides [llength $touched]"
foreach name [lsort [dict keys $moved]] {
  puts $report "placed $name [[[$block findInst $name] getMaster] getName]"
}
close $report
write_db $out/5_3_eco.odb
