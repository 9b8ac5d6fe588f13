# Clock tree of a partition, or of the top's own registers behind the trunk
source $::env(FLOW_DIR)/common.tcl

read_db $out/3_scan.odb
read_timing
set_kit_rules
read_sdc_strict $::env(SDC_FILE)
set_parasitics
# Clock nets route on M4 and up, as the kit's platform sets them
# (MIN_CLK_ROUTING_LAYER), off the crowded M2 and M3 of the cell rows.
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set block [ord::get_db_block]

# SRAM clock pins leave the clock net during the build. The builder would
# give them a macro tree of their own, clocked well before the registers
# next to them, and the hold repair would then pay for the difference.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}

# Clock gates whose registers spread wider than CTS_GATE_SPLIT_UM are
# cloned before the build, the registers split in two across their longer
# side until each clone's stand within it, so that each clone gets a tree
# of its own next to its registers. In the lane, the s6 gate's 103
# registers spread from x = 1.2 to 87.6 um and y = 50 to 143 um, and its
# tree, built across the lane, stood 34 ps after the mean once routed,
# s2's (x = 1.2 to 87.5 um, y = 14.6 to 143 um) 37 ps, although the
# balance had left both within 22 ps at the tree (trial r12,
# runs/flt_lane_route9.rst). A clone takes the gate's inputs (clock,
# enable and test enable) from the same nets.
proc sink_halves {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc sink_spread {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
if {[info exists ::env(CTS_GATE_SPLIT_UM)] && $::env(CTS_GATE_SPLIT_UM) ne ""} {
  set gate_limit [ord::microns_to_dbu $::env(CTS_GATE_SPLIT_UM)]
  set clone_count 0
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set gate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    set others 0
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if {$others || [llength $sinks] < 2 || [sink_spread $sinks] <= $gate_limit} {
      continue
    }
    lassign [sink_halves $sinks] near far
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$clone_count"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$gated getName]_split_$clone_count"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $clone setPlacementStatus PLACED
    incr clone_count
    lappend pending $gate $clone
  }
  puts "clock tree: $clone_count clock gate clones"
}

# the top's trunk and partition taps
if {[info exists ::env(CLOCK_TRUNK_SCRIPT)] && $::env(CLOCK_TRUNK_SCRIPT) ne ""} {
  source $::env(FLOW_DIR)/$::env(CLOCK_TRUNK_SCRIPT)
}

# Dummy loads are left out: the builder stops on them with CTS-0118 (no
# physical master for INVx2), although the cell is in the kit's LEF.
set tree_options [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
lappend tree_options {*}$::env(CTS_EXTRA_OPTIONS)
if {[info exists clock_tree_nets]} {
  # The builder splits the names at spaces, so they go as one plain string.
  lappend tree_options -clk_nets [join $clock_tree_nets " "]
}
clock_tree_synthesis {*}$tree_options

# Wide leaves. The builder can hang registers far apart on one leaf when a
# gated group is small: in the lane, one BUFx12 of the s4_clk group reached
# 10 registers from y = 57 to 137 um, and their clock pins read 147 ps of
# slew. A leaf whose registers spread wider than the cluster diameter is
# split in two across its longer side, the second half on a copy of its
# buffer next to them.

set leaf_limit [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]
set split_count 0
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2 || [llength $sinks] != [llength [$net getITerms]] - 1} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $leaf_limit} {
    continue
  }
  lassign [sink_halves $sinks] near far
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split_count]
  set copy_net [odb::dbNet_create $block clknet_split_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  set sum_near_x 0
  set sum_near_y 0
  foreach sink $near {
    incr sum_near_x [lindex $sink 1]
    incr sum_near_y [lindex $sink 2]
  }
  # The copy stands halfway between the tree's driver and its half of the
  # registers. At their centroid, a copy in the lane's s6 group drove one
  # verdict register 62 um from the driver, and that stage read 37 ps with
  # placement parasitics and 91 ps routed.
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  set parent [$input getFirstOutput]
  if {$parent ne "NULL"} {
    lassign [[$parent getInst] getLocation] parent_x parent_y
    set far_x [expr {($parent_x + $far_x) / 2}]
    set far_y [expr {($parent_y + $far_y) / 2}]
  }
  $buffer setLocation [expr {$sum_near_x / [llength $near]}] [expr {$sum_near_y / [llength $near]}]
  $copy setLocation $far_x $far_y
  $copy setPlacementStatus PLACED
  incr split_count
  # either half may still be too wide
  lappend pending $net $copy_net
}
puts "clock tree: $split_count wide leaves split"

# Each SRAM clock pin gets a buffer of its own on the register tree. Its
# inputs need about 50 ps of hold at every corner, so the SRAM is clocked
# CTS_SRAM_ADVANCE_PS ahead of the registers' mean arrival at the slow
# corner, which also gives its read data that time. The buffer's input is
# the net of the tree, from the root down through buffers, whose driver
# arrives nearest to that target less the buffer's own stage, with a
# penalty for every um from the SRAM's clock pin: CTS_SRAM_PS_PER_UM, or
# 1 ps for every 2 um.
proc tree_nets_of {root_name} {
  set found {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set report [open $out/reports/cts_sram_clocks.txt w]
if {[llength $sram_clocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk ss]
  set target [expr {$mean - $::env(CTS_SRAM_ADVANCE_PS) - $::env(CTS_SRAM_STAGE_PS)}]
  puts $report "register_mean_ps [format %.1f $mean] driver_target_ps [format %.1f $target]"
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_ps_per_um 0.5
if {[info exists ::env(CTS_SRAM_PS_PER_UM)] && $::env(CTS_SRAM_PS_PER_UM) ne ""} {
  set sram_ps_per_um $::env(CTS_SRAM_PS_PER_UM)
}
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e18
  foreach net [tree_nets_of $root_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set cost [expr {abs($arrival - $target) + $distance * $sram_ps_per_um}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no net of the $root_name tree for [$inst getName]"
  }
  lassign $best parent_net arrival distance
  set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $report "[$inst getName] [$parent_net getName] driver_arrival_ps [format %.1f $arrival] distance_um [format %.1f $distance]"
}
close $report

# A level's balance of its register groups comes last, on the tree that
# is routed: the wide leaves split and the SRAM buffers on their nets. Run
# before them, in the lane's route-7, it left the registers from 315 to
# 363 ps (SS, placement parasitics), and then four SRAM buffers on one net
# (55 to 81 um away) and the split leaves took the s6 and s3 groups to
# 399 and 381 ps and s2 to 395 ps against a mean of 347 ps; routed, s6
# arrived 103 ps after the mean, and sign-off read the lane's port
# registers up to 130.1 ps from theirs (runs/flt_lane_route7.rst).
#
# A level with CTS_LEGALIZE_FIRST = 1 legalises the tree's cells before the
# balance, which only moves inputs onto other nets and removes unloaded
# buffers, so that it balances the placement that is routed. Legalised
# after it, in the lane's trial r8b, the tree's cells moved far enough to
# take the s2 group from 344.5 to 394.7 ps, s6 from 361.1 to 397.5 and s4
# from 333.6 to 358.1 (mean of all registers about 340 ps; SS, placement
# parasitics, probe cts_legal on r8b's scan database), after a balance
# that had left every group within 15 ps of the mean; routed, s6 and s2
# then stood 78 and 54 ps after the mean. The top balances its groups again
# after global routing and keeps the order.
set legalize_first [expr {[info exists ::env(CTS_LEGALIZE_FIRST)] && $::env(CTS_LEGALIZE_FIRST) eq "1"}]
if {$legalize_first} {
  set_placement_padding -global -left 0 -right 0
  legalize
}
if {[llength [info procs balance_clock_trunk]]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_clock_trunk
}

if {!$legalize_first} {
  set_placement_padding -global -left 0 -right 0
  legalize
}
global_connect
check_placement -verbose -report_file_name $out/reports/cts_violations.txt

# timing with the tree, before repair
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_report $out/reports/cts_tree_timing.txt "clock tree built, before repair, placement parasitics"
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_clock_latency -digits 1 > $out/reports/cts_latency.txt
write_db $out/4_1_cts.odb
