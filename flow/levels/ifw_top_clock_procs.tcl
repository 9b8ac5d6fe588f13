# ifw_top clock: the procedures that read and balance the top's register
# groups, shared by the tree stage (levels/ifw_top_clock.tcl) and the
# balance after global routing (levels/ifw_top_route.tcl)

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Balancing after the build. Every register group is brought to one
# target by delay chains ahead of its tap, gate or leaf buffer: each
# partition's registers (tap arrival plus the mean insertion from its
# views), the free registers of each region, the registers of each gate,
# and then every leaf buffer that arrives early. The target is the latest
# group as built, so that every group is reached by adding delay.
#
# A chain is CLOCK_DELAY_STEP_PS a buffer with BUFx12 throughout. Its
# buffers are then resized to trim it to about a picosecond, since the
# sizes differ by up to 7 ps in that position (at SS, placement
# parasitics, a BUFx12 load).
set chain_trims {
  BUFx6f_ASAP7_75t_L -7.1 BUFx4f_ASAP7_75t_L -5.6 BUFx3_ASAP7_75t_L -4.7
  BUFx10_ASAP7_75t_L -2.3 BUFx2_ASAP7_75t_L -1.9 BUFx5_ASAP7_75t_L -0.8
  BUFx12_ASAP7_75t_L 0.0 BUFx8_ASAP7_75t_L 0.65 BUFx4_ASAP7_75t_L 3.3
}

# masters for a chain of a given delay, none below half a step
proc chain_masters {delay} {
  global chain_trims
  set step $::env(CLOCK_DELAY_STEP_PS)
  set fastest [expr {$step + [tcl::mathfunc::min {*}[dict values $chain_trims]]}]
  set slowest [expr {$step + [tcl::mathfunc::max {*}[dict values $chain_trims]]}]
  if {$delay < $fastest / 2} {
    return {}
  }
  set count 1
  set best_error 1e9
  for {set trial 1} {$trial <= int(ceil($delay / $fastest))} {incr trial} {
    set error [expr {max(0.0, $trial * $fastest - $delay, $delay - $trial * $slowest)}]
    if {$error < $best_error} {
      set count $trial
      set best_error $error
    }
  }
  set remaining [expr {$delay - $count * $step}]
  set masters {}
  for {set index 0} {$index < $count} {incr index} {
    set want [expr {$remaining / ($count - $index)}]
    set best ""
    foreach {master trim} $chain_trims {
      if {$best eq "" || abs($trim - $want) < abs($best_trim - $want)} {
        set best $master
        set best_trim $trim
      }
    }
    lappend masters $best
    set remaining [expr {$remaining - $best_trim}]
  }
  return $masters
}

proc chain_delay {masters} {
  global chain_trims
  set delay 0.0
  foreach master $masters {
    set delay [expr {$delay + $::env(CLOCK_DELAY_STEP_PS) + [dict get $chain_trims $master]}]
  }
  return $delay
}

# The delay chain ahead of an instance's clock input, read from the
# netlist: the buffers named NAME_delay_N that drive the pin one after the
# other, the one farthest from it first. Read rather than kept, so that a
# later stage (the balance after global routing) finds the chains that
# the tree stage left.
proc chain_base {name} {
  return [string map {. _ / _ \\ {} [ _ ] _} $name]
}
proc chain_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
}
proc chain_buffers {name pin} {
  set block [ord::get_db_block]
  set pattern "[chain_base $name]_delay_*"
  set chain {}
  set net [[[$block findInst $name] findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match $pattern [$buffer getName]] || ![regexp {_delay_\d+$} [$buffer getName]]} {
      break
    }
    set chain [linsert $chain 0 [$buffer getName]]
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# Sets the chain ahead of an instance's clock input to the given masters,
# resizing, adding or removing its buffers. New buffers stand on the
# instance; the legaliser spreads them.
proc set_delay_chain {name pin masters} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set chain [chain_buffers $name $pin]
  while {[llength $chain] > [llength $masters]} {
    set last [$block findInst [lindex $chain end]]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $input
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
  }
  set base [chain_base $name]
  lassign [$inst getLocation] x y
  while {[llength $chain] < [llength $masters]} {
    set master [[ord::get_db] findMaster [lindex $masters [llength $chain]]]
    set index [llength $chain]
    while {[$block findInst ${base}_delay_$index] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block $master ${base}_delay_$index]
    set net [odb::dbNet_create $block ${base}_delay_${index}_net]
    $net setSigType CLOCK
    set input [[$inst findITerm $pin] getNet]
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend chain ${base}_delay_$index
  }
  foreach buffer $chain master $masters {
    set buffer [$block findInst $buffer]
    if {[[$buffer getMaster] getName] ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

proc chain_of {name} {
  set masters {}
  foreach buffer [chain_buffers $name [chain_pin $name]] {
    lappend masters [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
  }
  return $masters
}

# Clock latency at SS in ps, midway between early and late as the port
# budgets and the partitions' views count it
proc clock_latency {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $found core_clk ss]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Leaves below a clock net, through the tree's buffers and delay chains
# and not through clock gates: {driver {register clock pins}}
proc tree_leaves {net_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $inst]} {
        continue
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[$master isSequential]} {
        dict lappend leaves [[[$net getFirstOutput] getInst] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

proc gates_below {net_name} {
  set gates {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $gates
}

# Register groups, each {name pin leaves tap}: the group's chain goes
# ahead of name/pin, and a gate's group names its tap. A partition's group
# is its clock pin.
proc register_groups {} {
  global own_taps partition_pins
  set groups {}
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    lappend groups [list clkbuf_tap_$name A [list clkbuf_tap_$name [list $name/core_clk]]]
  }
  foreach tap $own_taps {
    if {[string match clkbuf_own_* $tap]} {
      lappend groups [list $tap A [tree_leaves ${tap}_net]]
    }
    foreach gate [gates_below ${tap}_net] {
      lappend groups [list [$gate getName] CLK [tree_leaves [[[$gate findITerm GCLK] getNet] getName]] $tap]
    }
  }
  return $groups
}

proc partition_insides {} {
  global partition_pins
  set insides {}
  foreach iterm $partition_pins {
    set master [[[$iterm getInst] getMaster] getName]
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
    dict set insides [[$iterm getInst] getName]/core_clk $inside
  }
  return $insides
}

# Latency of each register pin of the groups, a partition's own insertion
# added to its clock pin's
proc group_latencies {groups insides} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach group $groups {
    dict for {leaf pins} [lindex $group 2] {
      foreach pin $pins {
        set inside [expr {[dict exists $insides $pin] ? [dict get $insides $pin] : 0.0}]
        dict set latencies $pin [expr {[clock_latency $pin] + $inside}]
      }
    }
  }
  return $latencies
}

# {mean min max count} of a group's registers, or of one leaf's
proc group_figures {leaves latencies} {
  set times {}
  dict for {leaf pins} $leaves {
    foreach pin $pins {
      lappend times [dict get $latencies $pin]
    }
  }
  return [list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc leaf_means {leaves latencies} {
  set means {}
  dict for {leaf pins} $leaves {
    dict set means $leaf [mean [lmap pin $pins {dict get $latencies $pin}]]
  }
  return $means
}

proc settle_clock_tree {} {
  legalize
  estimate_parasitics -placement
}

# A group's shift to the target: its mean onto the target, but no leaf's
# mean more than leaf_tolerance beyond it, since early leaves are raised
# afterwards and late ones cannot be brought back. Leaves within the
# tolerance are left alone.
set leaf_tolerance 8.0
proc group_shift {leaves latencies target} {
  global leaf_tolerance
  set mean [lindex [group_figures $leaves $latencies] 0]
  set latest [tcl::mathfunc::max {*}[dict values [leaf_means $leaves $latencies]]]
  return [expr {min($target - $mean, $target + $leaf_tolerance - $latest)}]
}

# the earliest target that a group reaches by delay alone
proc group_floor {leaves latencies} {
  global leaf_tolerance
  set mean [lindex [group_figures $leaves $latencies] 0]
  set latest [tcl::mathfunc::max {*}[dict values [leaf_means $leaves $latencies]]]
  return [expr {max($mean, $latest - $leaf_tolerance)}]
}
