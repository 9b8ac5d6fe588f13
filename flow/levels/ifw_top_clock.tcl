# ifw_top core_clk trunk: a root buffer at the clock pin, a tap buffer under
# each partition's clock pin, and the root of the top's own register tree.
# The tree builder then works only below that root and on hclk.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]

proc clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# loads of the clock port, split into partitions and the rest
set port_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set own_loads {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend own_loads $iterm
  }
}
if {[llength $partition_pins] != 5} {
  error "clock trunk: [llength $partition_pins] partition clock pins, expected 5"
}

# root at the pin, in the band
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_y [expr {$::env(ROW_SOUTH) - 4.0}]
set trunk_net [clock_buffer $trunk_master clkbuf_trunk_root $port_x 8.0 $port_net]

# a tap under each partition's clock pin
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [[$iterm getInst] getName]
  set tap_net [clock_buffer $tap_master clkbuf_tap_$name [ord::dbu_to_microns $pin_x] $trunk_y $trunk_net]
  $iterm disconnect
  $iterm connect $tap_net
}

# root of the top's own tree, beside the trunk root
set own_net [clock_buffer $tap_master clkbuf_top_root $port_x $trunk_y $trunk_net]
foreach iterm $own_loads {
  $iterm disconnect
  $iterm connect $own_net
}

# The tree builder is given the own root, hclk and every net behind their
# clock gates, since with a list it builds only what is listed.
set clock_tree_nets [list [$own_net getName] [[[$block findBTerm hclk] getNet] getName]]
set pending $clock_tree_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL" && [$gated getName] ni $clock_tree_nets} {
      lappend clock_tree_nets [$gated getName]
      lappend pending [$gated getName]
    }
  }
}

# After the tree is built, the top's registers are held back by a chain of
# delay buffers ahead of their root until their mean arrival matches the
# partitions' registers: tap arrival plus each partition's own mean
# insertion delay from its views.
proc balance_clock_trunk {} {
  global own_net partition_pins
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
  set report [open $::env(LEVEL_DIR)/reports/clock_trunk.txt w]

  set target 0.0
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set latency_file build/$master/views/${master}_ss_latency.txt
    if {![file exists $latency_file]} {
      error "clock trunk: $latency_file is missing"
    }
    set stream [open $latency_file]
    regexp {core_clk_mean_latency_ps ([-0-9.]+)} [read $stream] -> inside
    close $stream
    set pin [get_pins [$inst getName]/core_clk]
    set tap [get_property $pin arrival_max_rise]
    puts $report "[$inst getName] tap_ps [format %.1f $tap] inside_ps $inside"
    set target [expr {$target + $tap + $inside}]
  }
  set target [expr {$target / [llength $partition_pins]}]
  set own [mean_clock_arrival core_clk ss]
  puts $report "partition_mean_ps [format %.1f $target]"
  puts $report "own_mean_before_ps [format %.1f $own]"

  # one buffer's delay, measured on the root itself
  set root_pin [get_pins clkbuf_top_root/Y]
  set step [expr {[get_property $root_pin arrival_max_rise] - [get_property [get_pins clkbuf_top_root/A] arrival_max_rise]}]
  set count [expr {max(0, int(round(($target - $own) / $step)))}]
  puts $report "step_ps [format %.1f $step] delay_buffers $count"

  set root [$block findInst clkbuf_top_root]
  set input [[$root findITerm A] getNet]
  lassign [$root getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer_master clkbuf_top_delay_$index]
    set net [odb::dbNet_create $block clkbuf_top_delay_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x + ($index + 1) * [ord::microns_to_dbu 1.0]}] $y
    $inst setPlacementStatus PLACED
    set input $net
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $input

  estimate_parasitics -placement
  puts $report "own_mean_after_ps [format %.1f [mean_clock_arrival core_clk ss]]"
  close $report
}
