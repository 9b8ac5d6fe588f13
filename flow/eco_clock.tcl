# Clock nets, their wires and insertion delays, before and after the ECO stage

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
