# Clock tree of a partition, or of the top's own registers behind the trunk
source $::env(FLOW_DIR)/common.tcl

read_db $out/3_scan.odb
read_timing
set_kit_rules
read_sdc_strict $::env(SDC_FILE)
set_parasitics
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)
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
  lappend tree_options -clk_nets $clock_tree_nets
}
clock_tree_synthesis {*}$tree_options
if {[llength [info procs balance_clock_trunk]]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_clock_trunk
}

# Each SRAM clock pin gets a leaf buffer of its own, driven by the net
# that drives the nearest leaf of the register tree, or a level or more
# above it. The SRAMs' inputs need about 50 ps of hold at both corners, so
# an SRAM clocked a level ahead of the registers that feed it saves most of
# the hold buffers in front of its pins, and gives its read data that time.
proc leaf_nets_of {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master]} {
        set has_register 1
      } elseif {[string match BUF* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set report [open $out/reports/cts_sram_clocks.txt w]
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net [leaf_nets_of $root_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root_name for [$inst getName]"
  }
  set parent_net [[[$best getInst] findITerm A] getNet]
  for {set level 0} {$level < $::env(CTS_SRAM_EARLY_LEVELS)} {incr level} {
    set driver [$parent_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent_net [[[$driver getInst] findITerm A] getNet]
  }
  set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $report "[$inst getName] [$parent_net getName] [format %.1f [ord::dbu_to_microns $best_distance]]"
}
close $report

set_placement_padding -global -left 0 -right 0
detailed_placement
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
