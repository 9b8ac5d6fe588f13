# Netlist edits of a functional ECO on the loaded database, from an edit list of flow/eco_netlist.py
#
# New cells are left unplaced and touched nets keep their old wires; the
# stage that sources this script places and routes them. It finds them in
# eco_added_insts and eco_touched_nets.

set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists eco_edits]} {
  set eco_edits $::env(ECO_EDITS)
}
if {![info exists eco_report]} {
  set eco_report $out/reports/eco_netlist.txt
}
if {![info exists eco_chains_in]} {
  set eco_chains_in $out/reports/scan_chains.txt
}
if {![info exists eco_chains_out]} {
  set eco_chains_out $eco_chains_in
}
if {![info exists eco_buffer]} {
  set eco_buffer $::env(BUFFER_CELL)
}
if {![info exists eco_inverter]} {
  set eco_inverter INVx1_ASAP7_75t_L
}
source $eco_edits

set eco_added_insts {}
set eco_touched_nets {}
set eco_sweep {}
set eco_net_count 0

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_master {inst} {
  [$inst getMaster] getName
}

proc eco_is_buffer {inst} {
  string match {[BH][UB]*} [eco_master $inst]
}

proc eco_new_net {hint} {
  global block eco_prefix eco_net_count
  set name "${eco_prefix}_${hint}[incr eco_net_count]"
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_create_inst {master_name name} {
  global block db eco_added_insts
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend eco_added_insts $name
  return $inst
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_pin_net {iterm hint} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net $hint]
    $iterm connect $net
  }
  return $net
}

# The database's registers have QN only. A leaf that the new netlist takes
# from Q gets an inverter on QN, one for each register.
proc eco_register_output {inst pin} {
  global eco_inverter eco_polarity eco_prefix
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL"} {
    return [eco_pin_net $iterm q]
  }
  set other [expr {$pin eq "Q" ? "QN" : ($pin eq "QN" ? "Q" : "")}]
  if {$other eq "" || [$inst findITerm $other] eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set key "[$inst getName]/$pin"
  if {![info exists eco_polarity($key)]} {
    set inverter [eco_create_inst $eco_inverter "${eco_prefix}_polarity[array size eco_polarity]"]
    [$inverter findITerm A] connect [eco_pin_net [$inst findITerm $other] q]
    set net [eco_new_net polarity]
    [$inverter findITerm Y] connect $net
    set eco_polarity($key) $net
  }
  return $eco_polarity($key)
}

# Net of an edit-list reference: a new net, an instance pin, a port (after
# its input buffer) or a database net found by structure
proc eco_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      return [eco_register_output [eco_find_inst $name] $pin]
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$port getNet]
      set loads [eco_loads $net]
      if {[llength $loads] == 1 && [eco_is_buffer [[lindex $loads 0] getInst]]} {
        set buffered [[[lindex $loads 0] getInst] findITerm Y]
        if {[$buffered getNet] ne "NULL"} {
          return [$buffered getNet]
        }
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the database"
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

proc eco_move {iterm net} {
  global eco_touched_nets eco_sweep
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend eco_touched_nets [$old getName]
    lappend eco_sweep [list net [$old getName]]
  }
  $iterm connect $net
  lappend eco_touched_nets [$net getName]
}

# Clock root of a register: the clock port or the clock gate, through the
# tree's buffers and inverters
proc eco_clock_root {net} {
  global eco_root_of
  set path {}
  while {![info exists eco_root_of([$net getName])]} {
    lappend path [$net getName]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [list port [[lindex $ports 0] getName]]
      break
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      set root [list undriven [$net getName]]
      break
    }
    set inst [$driver getInst]
    if {[string match {[BHI][UBN]*} [eco_master $inst]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set root [list pin [$inst getName] [[$driver getMTerm] getName]]
    break
  }
  if {![info exists root]} {
    set root $eco_root_of([$net getName])
  }
  foreach name $path {
    set eco_root_of($name) $root
  }
  return $root
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain of a scan input pin, walked back to its scan_in port
proc eco_chain_of {net} {
  set flops {}
  set inverted 0
  while {1} {
    foreach port [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit]} {
        return [list $bit $flops $inverted]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      error "eco: scan path broken at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [eco_master $inst]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[$inst getName] in $flops} {
        error "eco: scan path loops at [$inst getName]"
      }
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[eco_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco: scan path of net [$net getName] passes $master [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "eco: scan path broken at [$inst getName]"
    }
  }
}

# registers by clock root
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [eco_master $inst]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      dict lappend registers [eco_clock_root $clock] $inst
    }
  }
}

# new registers
# Each joins the clock leaf of the nearest register on its clock and goes
# into that register's chain just ahead of it, with its SE net.
set chain_lines {}
set register_lines {}
set created_registers 0
foreach item $eco_new_registers {
  lassign $item name master clock anchors outputs
  set clock [list {*}$clock]
  if {![dict exists $registers $clock]} {
    error "eco: no register of the database is clocked by $clock, which $name needs"
  }
  set points {}
  foreach anchor $anchors {
    if {[string match port:* $anchor]} {
      set port [$block findBTerm [string range $anchor 5 end]]
      if {$port ne "NULL" && [llength [$port getBPins]]} {
        set box [[lindex [$port getBPins] 0] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    } else {
      set inst [$block findInst $anchor]
      if {$inst ne "NULL" && [$inst isPlaced]} {
        lappend points [eco_centre $inst]
      }
    }
  }
  set candidates [dict get $registers $clock]
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best {}
    foreach candidate $candidates {
      if {![$candidate isPlaced]} {
        continue
      }
      lassign [eco_centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate]
      }
    }
    set neighbour [lindex $best 1]
  } else {
    set neighbour [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] 0]
  }
  set inst [eco_create_inst $master $name]
  incr created_registers
  # The new register starts on its neighbour's place, beside the logic
  # that it joins; placed by the centre of all its nets' pins, the clock
  # leaf's and the scan enable's pulled eco1's flag register away from its
  # output, whose net then read 56.6 fF and 744 ps of slew.
  if {[$neighbour isPlaced]} {
    lassign [$neighbour getLocation] nx ny
    $inst setLocation $nx $ny
    $inst setPlacementStatus PLACED
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  foreach pin $outputs {
    [$inst findITerm $pin] connect [eco_new_net q]
  }
  set qn [eco_pin_net [$inst findITerm QN] q]
  set neighbour_si [$neighbour findITerm SI]
  set scan_net [$neighbour_si getNet]
  lassign [eco_chain_of $scan_net] bit before
  $neighbour_si disconnect
  [$inst findITerm SI] connect $scan_net
  $neighbour_si connect $qn
  lappend eco_touched_nets [$scan_net getName] [$qn getName] [[[$neighbour findITerm CLK] getNet] getName]
  set previous [expr {[llength $before] ? [lindex $before 0] : "scan_in\[$bit\]"}]
  lappend register_lines [format "%-40s  %-20s  %s" $name $master [[[$neighbour findITerm CLK] getNet] getName]]
  lappend chain_lines "chain $bit: $name between $previous and [$neighbour getName]"
  dict lappend registers $clock $inst
}

# cone cells
set added_cells 0
foreach item $eco_cells {
  lassign $item name master connections
  set inst [eco_create_inst $master $name]
  incr added_cells
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [eco_net $reference]
  }
}

# sinks
# A changed output port keeps its output buffer, which takes the new cone
# at its input.
set changed_registers {}
foreach item $eco_sinks {
  lassign $item sink root
  set net [eco_net $root]
  if {[lindex $sink 0] eq "pin"} {
    lassign $sink kind name pin
    set inst [eco_find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    eco_move $iterm $net
    if {$name ni $eco_added_insts && $name ni $changed_registers} {
      lappend changed_registers $name
    }
    continue
  }
  set port_name [lindex $sink 1]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "eco: no port $port_name"
  }
  set port_net [$port getNet]
  set driver [eco_driver $port_net]
  if {$driver ne "NULL" && [eco_is_buffer [$driver getInst]]} {
    eco_move [[$driver getInst] findITerm A] $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      lappend eco_sweep [list inst [[$driver getInst] getName]]
    }
    set buffer [eco_create_inst $eco_buffer "${eco_prefix}_port[incr added_cells]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend eco_touched_nets [$net getName] [$port_net getName]
  }
  lappend changed_registers "port $port_name"
}

# sweep
# A gate goes when none of its outputs drives anything. Registers, clock
# gates, macros, the clock tree and physical cells stay.
proc eco_removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  if {[string match {SDF*} [$master getName]] || [string match {D[FHL][FL]*} [$master getName]] || [string match {ICG*} [$master getName]]} {
    return 0
  }
  if {![catch {$inst isDoNotTouch} flag] && $flag} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {$net ne "NULL" && ([llength [eco_loads $net]] || [llength [$net getBTerms]])} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc eco_sweep_dead {pending} {
  global block eco_touched_nets eco_removed_cells
  while {[llength $pending]} {
    set next {}
    foreach object $pending {
      lassign $object kind name
      if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          continue
        }
        set driver [eco_driver $net]
        if {$driver ne "NULL"} {
          lappend next [list inst [[$driver getInst] getName]]
        } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![eco_removable $inst]} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend outputs [$net getName]
        } else {
          lappend inputs [$net getName]
        }
      }
      lappend eco_removed_cells [list $name [eco_master $inst]]
      odb::dbInst_destroy $inst
      foreach net_name $outputs {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      foreach net_name [lsort -unique $inputs] {
        lappend eco_touched_nets $net_name
        lappend next [list net $net_name]
      }
    }
    set pending $next
  }
}

set eco_removed_cells {}
eco_sweep_dead $eco_sweep
set eco_sweep {}

# removed registers
# The scan path is closed over each one: its chain loads move to its scan input net.
set removed_registers 0
foreach name $eco_removed_registers {
  set inst [eco_find_inst $name]
  set qn_net [[$inst findITerm QN] getNet]
  set scan_net [[$inst findITerm SI] getNet]
  if {$qn_net ne "NULL"} {
    foreach load [eco_loads $qn_net] {
      set load_inst [$load getInst]
      if {!([string match SDF* [eco_master $load_inst]] && [[$load getMTerm] getName] eq "SI") && ![eco_is_buffer $load_inst]} {
        error "eco: removed register $name still drives [$load_inst getName]/[[$load getMTerm] getName]"
      }
      $load disconnect
      $load connect $scan_net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend eco_touched_nets [$net getName]
      lappend eco_sweep [list net [$net getName]]
    }
  }
  odb::dbInst_destroy $inst
  if {$qn_net ne "NULL" && ![llength [$qn_net getITerms]]} {
    odb::dbNet_destroy $qn_net
  }
  incr removed_registers
  lappend chain_lines "register $name removed from its chain"
}
eco_sweep_dead $eco_sweep


# Dead nets are gone, so only live names stay on the list for the router.
set live {}
foreach name [lsort -unique $eco_touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend live $name
  }
}
set eco_touched_nets $live

# chains, walked anew from every scan output
set chain_file [open $eco_chains_in]
set chain_text [read $chain_file]
close $chain_file
set base_lengths [dict create]
set domains [dict create]
foreach line [split $chain_text \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$} $line -> bit domain length]} {
    dict set base_lengths $bit [list $domain $length]
  } elseif {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> domain flops chains longest path]} {
    dict set domains $domain [list 0 0 0 $path]
  }
}
if {![dict size $base_lengths]} {
  error "eco: no chains in $eco_chains_in"
}
set new_chain_lines {}
set on_chain 0
foreach bit [lsort -integer [dict keys $base_lengths]] {
  lassign [dict get $base_lengths $bit] domain base_length
  set port [$block findBTerm "scan_out\[$bit\]"]
  lassign [eco_chain_of [$port getNet]] start flops inverted
  if {$start != $bit} {
    error "eco: scan_out\[$bit\] leads back to scan_in\[$start\]"
  }
  if {$inverted} {
    error "eco: chain $bit has an odd count of inverters outside its flops"
  }
  set length [llength $flops]
  incr on_chain $length
  if {$length != $base_length} {
    lappend chain_lines "chain $bit: $base_length flops before, $length after"
  }
  lassign [dict get $domains $domain] total chains longest path
  dict set domains $domain [list [expr {$total + $length}] [expr {$chains + 1}] [expr {max($longest, $length)}] $path]
  lappend new_chain_lines [format "%-5d  %-8s  %6d  %s  %s" $bit $domain $length [lindex $flops end] [lindex $flops 0]]
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [eco_master $inst]]} {
    incr flop_count
  }
}
if {$on_chain != $flop_count} {
  error "eco: $on_chain of $flop_count flops are on chains"
}
set report [open $eco_chains_out w]
puts $report "scan chains of $level, after ECO $eco_prefix\n"
puts $report "domain     flops  chains  longest  path (um) as stitched"
dict for {domain figures} $domains {
  lassign $figures total chains longest path
  puts $report [format "%-8s  %6d  %6d  %7d  %9s" $domain $total $chains $longest $path]
}
puts $report "\nchain  domain    length  first and last flop"
puts $report [join $new_chain_lines \n]
close $report

global_connect

# report
set report [open $eco_report w]
puts $report "ECO $eco_prefix, netlist edits of $eco_edits\n"
puts $report "cells added        [expr {[llength $eco_added_insts] - $created_registers}]"
puts $report "registers added    $created_registers"
puts $report "cells removed      [llength $eco_removed_cells]"
puts $report "registers removed  $removed_registers"
puts $report "sinks changed      [llength $changed_registers]"
puts $report "nets touched       [llength $eco_touched_nets]"
puts $report "\nchanged registers and ports"
foreach name $changed_registers {
  puts $report "  $name"
}
puts $report "\nnew registers and their clock nets"
foreach line $register_lines {
  puts $report "  $line"
}
puts $report "\ncone cells of each sink (reused nets of the database in the last column)"
foreach item $eco_cones {
  lassign $item sink size reused
  puts $report [format "  %-50s  %4d  %4d" [join [lrange $sink 1 end] /] $size $reused]
}
puts $report "\nscan chains"
foreach line $chain_lines {
  puts $report "  $line"
}
puts $report "\nremoved cells"
foreach item $eco_removed_cells {
  puts $report "  [lindex $item 0]  [lindex $item 1]"
}
close $report
puts "eco: [llength $eco_added_insts] instances added, [llength $eco_removed_cells] removed,\
  [llength $changed_registers] sinks changed, $created_registers new registers, report $eco_report"
