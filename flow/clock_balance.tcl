# Register arrival balancing after the tree builder (CTS_BALANCE_TOLERANCE_PS
# set, sourced by cts.tcl in its scope).
#
# The builder balances a clock gate's subtree against free branches only
# coarsely. In the lane's route-4 the registers of one gate arrived at 333 ps
# on average and those of another at 400 ps, and within one gated group from
# 362 to 443 ps, all at SS with routed parasitics: seven port registers stood
# up to 79 ps from the port registers' mean (sign-off allows 58.8), and the
# worst setup path lost 97 ps between a late launching group (s3) and an early
# capturing one (s5).
#
# The step moves whole units of the tree onto other nets of the same tree,
# without new buffers: first each clock gate (its CLK input onto another net
# of the tree above it), then each leaf buffer (onto another net of its own
# gated or free tree). A unit is moved when the mean arrival of the registers
# below it stands more than the tolerance from the mean of all registers, onto
# the net that brings that mean nearest, with 1 ps of cost for every um
# between the net's driver and the unit (the net that it hangs on now
# counted alike) and none further than 25 um: a long
# clock wire read 2.5 times its placement estimate once routed (route-4).
# A level may let clock gates reach further (CTS_BALANCE_GATE_REACH_UM):
# the lane's s6 gate (103 registers from the hash and tag column to the
# band, about 50 ps after the mean in trials r9 and r10) hangs 48.6 um from
# its net's driver, and the earlier nets are as far (trial r10's tree).
# Nets below the unit are never candidates. Arrivals are at SS with placement
# parasitics and the clock wire's layer.

proc cb_driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return $driver
}

proc cb_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc cb_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# a net that clocks an SRAM, which no unit joins
proc cb_drives_block {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc cb_output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return "NULL"
  }
  return [$output getNet]
}

# Clock pins of registers below a net, through buffers and clock gates.
# SRAM clock pins are not registers here: their buffers are clocked ahead
# of the registers on purpose (cts.tcl), and run after them, the balance
# moved three of the lane's six back onto the registers' mean, one of
# them onto another SRAM's clock net (route-8's first tree: hold -326 ps
# at SS before repair).
proc cb_registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cb_is_buffer $inst] || [cb_is_gate $inst]} {
        set below [cb_output_net $inst]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Nets of one tree from its root net down through buffers (not through gates)
proc cb_tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [cb_is_buffer $inst]} {
        set below [cb_output_net $inst]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      }
    }
  }
  return $found
}

proc cb_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc cb_refresh {} {
  estimate_parasitics -placement
  report_wns -digits 1 > /dev/null
}

# Moves the units (instances whose input pin is A for a buffer, CLK for a
# gate) of one tree. Returns the number moved.
proc cb_balance_units {units tree_nets target tolerance report {reach 25.0}} {
  set moved 0
  foreach unit $units {
    set inst [lindex $unit 0]
    set input_name [lindex $unit 1]
    set input [$inst findITerm $input_name]
    set current [$input getNet]
    set output [cb_output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    set registers [cb_registers_below $output]
    if {![llength $registers]} {
      continue
    }
    set mean [cb_mean $registers]
    if {abs($mean - $target) <= $tolerance} {
      continue
    }
    set input_arrival [get_property [get_pins [$inst getName]/$input_name] arrival_max_rise]
    set below [expr {$mean - $input_arrival}]
    set below_nets [cb_tree_nets $output]
    lassign [$inst getLocation] unit_x unit_y
    set best ""
    set best_cost 1e18
    foreach net $tree_nets {
      if {$net in $below_nets || [cb_drives_block $net]} {
        continue
      }
      set driver [cb_driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set driver_inst [$driver getInst]
      lassign [$driver_inst getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $unit_x) + abs($y - $unit_y)}]]
      if {$distance > $reach && $net ne $current} {
        continue
      }
      set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set predicted [expr {$arrival + $below}]
      set cost [expr {abs($predicted - $target) + $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $predicted $distance]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best net predicted distance
    # only where the move gains over standing still, the wire that the
    # unit hangs on now counted as the new one is: the lane's s6 gate hung
    # 48.6 um from its net's driver, and every earlier net within reach
    # lost against it only because its own distance was counted (trial r10)
    set current_driver [cb_driver_of $current]
    set current_distance 0.0
    if {$current_driver ne ""} {
      lassign [[$current_driver getInst] getLocation] x y
      set current_distance [ord::dbu_to_microns [expr {abs($x - $unit_x) + abs($y - $unit_y)}]]
    }
    if {$net eq $current || abs($predicted - $target) + $distance >= abs($mean - $target) + $current_distance - 5.0} {
      continue
    }
    $input disconnect
    $input connect $net
    incr moved
    puts $report [format "%s %s -> %s mean_ps %.1f predicted_ps %.1f distance_um %.1f registers %d" \
      [$inst getName] [$current getName] [$net getName] $mean $predicted $distance [llength $registers]]
  }
  return $moved
}

# Buffers and gates left without a load are removed, up the tree.
proc cb_remove_unloaded {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![cb_is_buffer $inst]} {
        continue
      }
      set net [cb_output_net $inst]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc balance_clock_registers {root_name tolerance report_path} {
  set block [ord::get_db_block]
  set report [open $report_path w]
  set_propagated_clock [all_clocks]
  cb_refresh
  set root [$block findNet $root_name]
  set all_registers [cb_registers_below $root]
  set target [cb_mean $all_registers]
  set spread [lmap pin $all_registers {get_property [get_pins $pin] arrival_max_rise}]
  puts $report [format "before: registers %d mean_ps %.1f min_ps %.1f max_ps %.1f tolerance_ps %.1f" [llength $all_registers] \
    $target [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $tolerance]

  # clock gates on the free tree
  set free_nets [cb_tree_nets $root]
  set gates {}
  foreach net $free_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [cb_is_gate [$iterm getInst]]} {
        lappend gates [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
  }
  set reach 25.0
  if {[info exists ::env(CTS_BALANCE_GATE_REACH_UM)] && $::env(CTS_BALANCE_GATE_REACH_UM) ne ""} {
    set reach $::env(CTS_BALANCE_GATE_REACH_UM)
  }
  set moved [cb_balance_units $gates $free_nets $target $tolerance $report $reach]
  puts $report "gates_moved $moved"
  cb_refresh

  # leaf buffers of the free tree and of each gate's tree
  set trees [list $free_nets]
  foreach gate $gates {
    set net [cb_output_net [lindex $gate 0]]
    if {$net ne "NULL"} {
      lappend trees [cb_tree_nets $net]
    }
  }
  set moved 0
  foreach tree $trees {
    set leaves {}
    foreach net $tree {
      set driver [cb_driver_of $net]
      if {$driver eq "" || ![cb_is_buffer [$driver getInst]]} {
        continue
      }
      set only_registers 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([cb_is_buffer $inst] || [cb_is_gate $inst] || ![[$inst getMaster] isSequential])} {
          set only_registers 0
        }
      }
      if {$only_registers} {
        lappend leaves [list [$driver getInst] A]
      }
    }
    incr moved [cb_balance_units $leaves $tree $target $tolerance $report]
  }
  puts $report "leaves_moved $moved"
  puts $report "unloaded_buffers_removed [cb_remove_unloaded $block]"
  cb_refresh
  set after [cb_registers_below $root]
  set spread {}
  foreach pin $after {
    lappend spread [get_property [get_pins $pin] arrival_max_rise]
  }
  puts $report [format "after: mean_ps %.1f min_ps %.1f max_ps %.1f" [cb_mean $after] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  close $report
}

# cts.tcl calls this after the builder, as a trunk script's balancing step.
proc balance_clock_trunk {} {
  balance_clock_registers $::env(CTS_BALANCE_ROOT) $::env(CTS_BALANCE_TOLERANCE_PS) $::out/reports/cts_balance.txt
}
