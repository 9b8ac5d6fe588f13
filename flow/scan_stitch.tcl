# Scan stitching on the placed database
source $::env(FLOW_DIR)/common.tcl

read_db $out/3_place.odb
set block [ord::get_db_block]

# chain counts from the package
set package [open $::env(RTL_ROOT)/common/ifw_pkg.sv]
set package_text [read $package]
close $package
foreach name {LANE_CHAINS STA_CHAINS TOP_CORE_CHAINS TOP_HCLK_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $package_text -> count]} {
    error "scan: $name not found in ifw_pkg.sv"
  }
  set chains($name) $count
}
set top_first_bit [expr {4 * $chains(LANE_CHAINS) + $chains(STA_CHAINS)}]

# domain, chain count and first scan port bit of each domain
switch $level {
  flt_lane {
    set plan [list core_clk $chains(LANE_CHAINS) 0]
  }
  sta_stats {
    set plan [list core_clk $chains(STA_CHAINS) 0]
  }
  ifw_top {
    set plan [list core_clk $chains(TOP_CORE_CHAINS) $top_first_bit \
      hclk $chains(TOP_HCLK_CHAINS) [expr {$top_first_bit + $chains(TOP_CORE_CHAINS)}]]
  }
}
set max_flops $::env(SCAN_MAX_FLOPS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a net: walk back through clock gates and buffers to the
# clock port.
proc clock_root {net} {
  global root_of
  set path {}
  while {![info exists root_of([$net getName])]} {
    lappend path [$net getName]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* {
        set net [[$inst findITerm CLK] getNet]
      }
      BUF* -
      HB* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "scan: clock net [lindex $path end] is driven by $master [$inst getName]"
      }
    }
  }
  if {![info exists root]} {
    set root $root_of([$net getName])
  }
  foreach name $path {
    set root_of($name) $root
  }
  return $root
}

# flops by domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domain_flops $domain $inst
}
set planned [lmap {domain chain_count first_bit} $plan {set domain}]
foreach domain [dict keys $domain_flops] {
  if {$domain ni $planned} {
    error "scan: [llength [dict get $domain_flops $domain]] flops on $domain, which has no chains"
  }
}

# Order of a domain: a serpentine over bands, across rows or across
# columns, whichever gives the shorter path. A band width of sqrt(3A/N)
# balances the sweeps across the bounding box against the zigzag inside a
# band, and half and twice that are tried too.
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x0 + 1) * ([tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
  set width [expr {sqrt(3.0 * $area / [llength $flops])}]
  set best {}
  foreach axis {rows columns} {
    foreach scale {0.5 1 2} {
      set band [expr {max(1, round($scale * $width))}]
      set keyed {}
      foreach point $points {
        lassign $point inst x y
        if {$axis eq "rows"} {
          set index [expr {($y - $y0) / $band}]
          set along [expr {$index % 2 ? -$x : $x}]
        } else {
          set index [expr {($x - $x0) / $band}]
          set along [expr {$index % 2 ? -$y : $y}]
        }
        lappend keyed [list $index $along $x $y $inst]
      }
      set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      set length 0
      set previous [lindex $keyed 0]
      foreach item $keyed {
        incr length [expr {abs([lindex $item 2] - [lindex $previous 2]) + abs([lindex $item 3] - [lindex $previous 3])}]
        set previous $item
      }
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length [lmap item $keyed {lindex $item 4}]]
      }
    }
  }
  return $best
}

# Flops behind one clock gate share a subtree of the clock tree, and
# subtrees can be tens of picoseconds apart, which a shift path between
# them, with no logic, pays for in hold buffers. So a domain's order runs
# through each gated group in turn, groups sorted west to east by their
# centre, each group a serpentine of its own.
proc grouped_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend keyed [list $centre_x $centre_y $members]
  }
  set length 0
  set order {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign [serpentine [lindex $group 2]] group_length group_order
    incr length $group_length
    lappend order {*}$group_order
  }
  return [list $length $order]
}

# A synchronizer's first stage may go metastable, so it never ends a chain.
proc first_stage {inst} {
  string match *u_*sync*.stage1_reg [$inst getName]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  return [$port getNet]
}

# A tie cell left without loads goes, with its net.
proc drop_unloaded_tie {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    return
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_unloaded_tie $old
  }
  $iterm connect $net
}

# Scan out: the RTL ties the port low through a buffer, which stays as the
# port's driver.
proc scan_out_input {name} {
  set driver [driver_of [port_net $name]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan: $name is not driven by a buffer"
  }
  return [[$driver getInst] findITerm A]
}

proc qn_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $qn connect $net
  }
  return $net
}

# stitching
set domain_lines {}
set chain_lines {}
set stitched {}
foreach {domain chain_count first_bit} $plan {
  if {![dict exists $domain_flops $domain]} {
    error "scan: no flops on $domain"
  }
  lassign [grouped_order [dict get $domain_flops $domain]] path order
  set total [llength $order]
  if {$total > $chain_count * $max_flops} {
    error "scan: $total flops on $domain need more than $chain_count chains of at most $max_flops"
  }
  set longest 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    if {[first_stage [lindex $members end]]} {
      set position [lindex [lsearch -all -exact [lmap inst $members {first_stage $inst}] 0] end]
      if {$position eq ""} {
        error "scan: chain of $domain holds only synchronizer first stages"
      }
      set moved [lindex $members $position]
      set members [concat [lreplace $members $position $position] [list $moved]]
    }
    set bit [expr {$first_bit + $chain}]
    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $members {
      connect [$inst findITerm SI] $previous
      set previous [qn_net $inst]
    }
    connect [scan_out_input "scan_out\[$bit\]"] $previous
    set length [llength $members]
    set longest [expr {max($longest, $length)}]
    lappend stitched $bit $domain $length
    lappend chain_lines [format "%-5d  %-8s  %6d  %s  %s" $bit $domain $length \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  lappend domain_lines [format "%-8s  %6d  %6d  %7d  %9.0f" $domain $total $chain_count $longest [ord::dbu_to_microns $path]]
}

# check: each chain walked back from scan_out to its scan_in, one domain,
# no first stage at its end, and every flop on exactly one chain
set walked 0
foreach {bit domain length} $stitched {
  set net [[scan_out_input "scan_out\[$bit\]"] getNet]
  set count 0
  set end_flop {}
  while {"scan_in\[$bit\]" ni [lmap port [$net getBTerms] {$port getName}]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      error "scan: chain $bit is broken at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[info exists on_chain([$inst getName])]} {
      error "scan: [$inst getName] is on chains $on_chain([$inst getName]) and $bit"
    }
    set on_chain([$inst getName]) $bit
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
      error "scan: [$inst getName] on chain $bit is not on $domain"
    }
    if {$end_flop eq ""} {
      set end_flop $inst
    }
    incr count
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan: chain $bit is broken at [$inst getName]"
    }
  }
  if {$count != $length} {
    error "scan: chain $bit has $count flops, not $length"
  }
  if {[first_stage $end_flop]} {
    error "scan: chain $bit ends on [$end_flop getName]"
  }
  incr walked $count
}
set flop_count [llength [concat {*}[dict values $domain_flops]]]
if {$walked != $flop_count} {
  error "scan: $walked of $flop_count flops are on chains"
}

# Each scan input gets a buffer next to its pin, as every other switching
# input has since global placement: until stitching the port had no loads,
# so buffer_ports passed it over (sign-off's electrical check found
# scan_in[7] of STA reaching its first flop directly).
set buffer_master [[ord::get_db] findMaster $::env(BUFFER_CELL)]
set core [$block getCoreArea]
foreach {bit domain length} $stitched {
  set port [$block findBTerm "scan_in\[$bit\]"]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(BUFFER_CELL)} {
    continue
  }
  set inst [odb::dbInst_create $block $buffer_master "scan_in_${bit}_buffer"]
  set buffered [odb::dbNet_create $block "scan_in_${bit}_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# Scan enable by region. Placement's repair built the scan_en tree without
# regard to where the flops sit, and after routing 31 of STA's SE pins read
# 0.34 ns of slew against 0.32. The tree is taken down and rebuilt as one
# buffer for each group of at most 24 pins, the groups found by halving
# the pins' spread along its longer side; the repair after the clock tree
# then buffers the port's net to those buffers.
set enable_group 24
set enable_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_sinks {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst getFirstOutput] getNet]
    } else {
      lappend enable_sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $enable_net} {
    odb::dbNet_destroy $net
  }
}

proc split_groups {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

set members {}
foreach iterm $enable_sinks {
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  lappend members [list $iterm $x $y]
}
set enable_buffers 0
foreach group [split_groups $members $enable_group] {
  set sum_x 0
  set sum_y 0
  foreach member $group {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $group]
  set inst [odb::dbInst_create $block $enable_master scan_enable_${enable_buffers}_buffer]
  set net [odb::dbNet_create $block scan_enable_$enable_buffers]
  [$inst findITerm A] connect $enable_net
  [$inst findITerm Y] connect $net
  foreach member $group {
    [lindex $member 0] connect $net
  }
  set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [$enable_master getWidth])}]
  set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [$enable_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr enable_buffers
}
puts "scan enable: [llength $old_buffers] buffers removed, $enable_buffers placed for [llength $enable_sinks] pins"
global_connect

# legalisation
legalize
check_placement -verbose -report_file_name $out/reports/scan_place_violations.txt

set report [open $out/reports/scan_chains.txt w]
puts $report "scan chains of $level\n"
puts $report "domain     flops  chains  longest  path (um)"
puts $report [join $domain_lines \n]
puts $report "\nchain  domain    length  first and last flop"
puts $report [join $chain_lines \n]
close $report

write_db $out/3_scan.odb
