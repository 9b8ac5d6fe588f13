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

# root at the pin, then a repeater chain west and one east along the
# band's north edge, one BUFx12 every CLOCK_TRUNK_SPACING um. A tap takes
# the chain's net over its own position.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_y [expr {$::env(ROW_SOUTH) - 4.0}]
set spacing $::env(CLOCK_TRUNK_SPACING)
set root_net [clock_buffer $trunk_master clkbuf_trunk_root $port_x 8.0 $port_net]
set pin_xs [lmap iterm $partition_pins {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]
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

# a tap under each partition's clock pin, on the chain's net over it
foreach iterm $partition_pins {
  set pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  set feed $root_net
  foreach segment $segments {
    lassign $segment low high net
    if {$pin_x >= $low && $pin_x < $high} {
      set feed $net
    }
  }
  set name [[$iterm getInst] getName]
  set tap_net [clock_buffer $tap_master clkbuf_tap_$name $pin_x $trunk_y $feed]
  $iterm disconnect
  $iterm connect $tap_net
}

# root of the top's own tree, beside the trunk root
set own_net [clock_buffer $tap_master clkbuf_top_root $port_x $trunk_y $root_net]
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

# After the tree is built, delay buffers ahead of the taps bring every
# partition's clock pin to the latest tap's arrival, and a chain ahead of
# the top's own root then brings the top's registers to the partitions'
# registers: tap arrival plus each partition's mean insertion delay from
# its views.
proc insert_delay_chain {name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block $master ${name}_delay_$index]
    set net [odb::dbNet_create $block ${name}_delay_${index}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    $delay setLocation [expr {$x + ($index + 1) * [ord::microns_to_dbu 1.0]}] $y
    $delay setPlacementStatus PLACED
    set input $net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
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

proc balance_clock_trunk {} {
  global partition_pins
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
      insert_delay_chain clkbuf_tap_$name $count
    }
  }
  estimate_parasitics -placement

  # own registers to the partitions' mean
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
  set own [mean_clock_arrival core_clk ss]
  set count [expr {max(0, int(round(($target - $own) / $step)))}]
  puts $report "partition_mean_ps [format %.1f $target]"
  puts $report "own_mean_before_ps [format %.1f $own] delay_buffers $count"
  if {$count > 0} {
    insert_delay_chain clkbuf_top_root $count
  }
  estimate_parasitics -placement
  puts $report "own_mean_after_ps [format %.1f [mean_clock_arrival core_clk ss]]"
  close $report
}
