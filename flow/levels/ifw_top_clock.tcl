# ifw_top core_clk trunk: a root buffer at the clock pin, a tap buffer under
# each partition's clock pin, and a tap for each region of the top's own
# registers. The tree builder then works only below the own taps and on
# hclk.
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

# root at the pin, then a repeater chain west and one east along the
# band's north edge, one BUFx12 every CLOCK_TRUNK_SPACING um, as far as the
# partitions' clock pins and the own registers reach. A tap takes the
# chain's net over its own position.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_y [expr {$::env(ROW_SOUTH) - 4.0}]
set spacing $::env(CLOCK_TRUNK_SPACING)
set root_net [clock_buffer $trunk_master clkbuf_trunk_root $port_x 8.0 $port_net]
set pin_xs [lmap iterm [concat $partition_pins $own_loads] {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]
set segments [list [list [expr {$port_x - $spacing / 2}] [expr {$port_x + $spacing / 2}] $root_net]]
foreach {side direction} {west -1 east 1} {
  set net $root_net
  set x $port_x
  set index 0
  while {1} {
    set next [expr {$x + $direction * $spacing}]
    set reach [expr {$direction < 0 ? [tcl::mathfunc::min {*}$pin_xs] : [tcl::mathfunc::max {*}$pin_xs]}]
    if {$direction * ($reach - ($x + $direction * $spacing / 2)) <= 0} {
      break
    }
    set net [clock_buffer $tap_master clkbuf_trunk_${side}_$index $next $trunk_y $net]
    lappend segments [list [expr {$next - $spacing / 2}] [expr {$next + $spacing / 2}] $net]
    set x $next
    incr index
  }
}

# the chain's net over a point, or the nearest one beyond the chain's ends
proc trunk_net {x} {
  global segments
  set best ""
  set best_distance 1e9
  foreach segment $segments {
    lassign $segment low high net
    set distance [expr {$x < $low ? $low - $x : ($x >= $high ? $x - $high : 0)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# a tap under each partition's clock pin, on the chain's net over it
foreach iterm $partition_pins {
  set pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  set feed [trunk_net $pin_x]
  set name [[$iterm getInst] getName]
  set tap_net [clock_buffer $tap_master clkbuf_tap_$name $pin_x $trunk_y $feed]
  $iterm disconnect
  $iterm connect $tap_net
}

# Taps for the top's own registers, one for each region: the band under
# each partition, each spine stage in its channel, the merge and the rest
# of the east region. A tap stands on the trunk below its
# registers and feeds a tree of its own, which is balanced after the build.
set partition_insts [lsort -real -index 1 [lmap iterm $partition_pins {
  list [$iterm getInst] [ord::dbu_to_microns [[[$iterm getInst] getBBox] xMin]]
}]]
set band_edges {}
for {set index 0} {$index < [llength $partition_insts] - 1} {incr index} {
  set west [ord::dbu_to_microns [[[lindex $partition_insts $index 0] getBBox] xMax]]
  set east [ord::dbu_to_microns [[[lindex $partition_insts [expr {$index + 1}] 0] getBBox] xMin]]
  lappend band_edges [expr {($west + $east) / 2}]
}
set row_east [ord::dbu_to_microns [[[lindex $partition_insts end 0] getBBox] xMax]]
proc region_of {inst} {
  global band_edges row_east
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {$x > $row_east} {
    return east
  }
  set index 0
  foreach edge $band_edges {
    if {$x < $edge} {
      break
    }
    incr index
  }
  return band_$index
}

set region_loads {}
foreach iterm $own_loads {
  dict lappend region_loads [region_of [$iterm getInst]] $iterm
}
set own_taps {}
dict for {region loads} $region_loads {
  set sum 0
  foreach iterm $loads {
    incr sum [lindex [$iterm getAvgXY] 1]
  }
  set tap_x [ord::dbu_to_microns [expr {$sum / [llength $loads]}]]
  set feed [trunk_net $tap_x]
  set tap_net [clock_buffer $tap_master clkbuf_own_$region $tap_x $trunk_y $feed]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend own_taps clkbuf_own_$region
}

# The tree builder is given the own taps, hclk and every net behind their
# clock gates, since with a list it builds only what is listed.
set clock_tree_nets [list [[[$block findBTerm hclk] getNet] getName]]
foreach tap $own_taps {
  lappend clock_tree_nets ${tap}_net
}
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

# After the tree is built, delay buffers ahead of the taps bring every
# partition's clock pin to the latest tap's arrival. Then each own tap, and
# each clock gate below it, gets a chain that brings its registers to the
# partitions' registers: tap arrival plus each partition's mean insertion
# delay from its views.
proc insert_delay_chain {name pin count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
  set inst [$block findInst $name]
  set input [[$inst findITerm $pin] getNet]
  lassign [$inst getLocation] x y
  set base [string map {. _ / _ \\ {} [ _ ] _} $name]
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block $master ${base}_delay_$index]
    set net [odb::dbNet_create $block ${base}_delay_${index}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    $delay setLocation [expr {$x + ($index + 1) * [ord::microns_to_dbu 1.0]}] $y
    $delay setPlacementStatus PLACED
    set input $net
  }
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $input
}

proc tap_arrivals {} {
  global partition_pins
  set arrivals {}
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    dict set arrivals $name [get_property [get_pins $name/core_clk] arrival_max_rise]
  }
  return $arrivals
}

# Registers below a clock net, through the tree's buffers: those reached
# directly, and the clock gates that start trees of their own
proc tree_sinks {net_name} {
  set registers {}
  set gates {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $registers $gates]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_clock_trunk {} {
  global partition_pins own_taps
  set report [open $::env(LEVEL_DIR)/reports/clock_trunk.txt w]

  # the delay of a BUFx12 that drives the next one 1 um away, at SS
  set step $::env(CLOCK_DELAY_STEP_PS)

  # taps to the latest
  set arrivals [tap_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {name arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $step))}]
    puts $report "$name tap_before_ps [format %.1f $arrival] delay_buffers $count"
    if {$count > 0} {
      insert_delay_chain clkbuf_tap_$name A $count
    }
  }
  estimate_parasitics -placement

  # the partitions' registers
  set target 0.0
  set arrivals [tap_arrivals]
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set latency_file build/$master/views/${master}_ss_latency.txt
    if {![file exists $latency_file]} {
      error "clock trunk: $latency_file is missing"
    }
    set stream [open $latency_file]
    set text [read $stream]
    close $stream
    if {![regexp {core_clk_mean_latency_ps ([-0-9.]+)} $text -> inside]} {
      error "clock trunk: no latency in $latency_file"
    }
    set tap [dict get $arrivals [$inst getName]]
    puts $report "[$inst getName] tap_ps [format %.1f $tap] inside_ps $inside"
    set target [expr {$target + $tap + $inside}]
  }
  set target [expr {$target / [llength $partition_pins]}]
  puts $report "partition_mean_ps [format %.1f $target]"

  # own taps, on the registers they reach directly
  foreach tap $own_taps {
    lassign [tree_sinks ${tap}_net] registers gates
    if {![llength $registers]} {
      continue
    }
    set mean [mean_arrival $registers]
    set count [expr {max(0, int(round(($target - $mean) / $step)))}]
    puts $report "$tap registers [llength $registers] gates [llength $gates] mean_before_ps [format %.1f $mean] delay_buffers $count"
    if {$count > 0} {
      insert_delay_chain $tap A $count
    }
  }
  estimate_parasitics -placement

  # clock gates below the own taps, on their registers
  foreach tap $own_taps {
    lassign [tree_sinks ${tap}_net] registers gates
    foreach gate $gates {
      set gated [lindex [tree_sinks [[[$gate findITerm GCLK] getNet] getName]] 0]
      if {![llength $gated]} {
        continue
      }
      set mean [mean_arrival $gated]
      set count [expr {max(0, int(round(($target - $mean) / $step)))}]
      puts $report "[$gate getName] registers [llength $gated] mean_before_ps [format %.1f $mean] delay_buffers $count"
      if {$count > 0} {
        insert_delay_chain [$gate getName] CLK $count
      }
    }
  }
  estimate_parasitics -placement

  # what the regions reach
  foreach tap $own_taps {
    lassign [tree_sinks ${tap}_net] registers gates
    foreach gate $gates {
      lappend registers {*}[lindex [tree_sinks [[[$gate findITerm GCLK] getNet] getName]] 0]
    }
    set times [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]
    puts $report "$tap after: registers [llength $times] mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] min_ps [format %.1f [tcl::mathfunc::min {*}$times]] max_ps [format %.1f [tcl::mathfunc::max {*}$times]]"
  }
  puts $report "own_mean_after_ps [format %.1f [mean_clock_arrival core_clk ss]]"
  close $report
}
