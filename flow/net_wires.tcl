# Nets without a wire after a route. unwired_nets gives those of the named
# nets that connect two or more pins (cell pins and ports) and have no
# wire, or a wire without a single segment of metal (zero length), and
# names a net that the block no longer has as well. The ECO stage stops
# on any (eco.tcl); net_wires_probe.tcl runs it on a routed database as it
# is and with one wire destroyed.

# Length of a wire's segments in database units: the Manhattan distance
# between consecutive points of each path (decoder opcodes 0 to 3 start a
# path, 4 and 5 are points, 12 ends).
proc net_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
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
  return $length
}

proc unwired_nets {block names} {
  set unwired {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend unwired $name
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[net_wire_length $net] == 0} {
      lappend unwired $name
    }
  }
  return $unwired
}
