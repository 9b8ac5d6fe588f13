# The ECO stage's wire check (net_wires.tcl) on a routed database
# (PROBE_DB): every net of two or more pins as the database holds it, then
# with the wire of one routed net destroyed, first of the clock nets. The
# session ends with exit code 1 unless the first finds no net and the
# second finds exactly the net whose wire was destroyed.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_wires.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

set names {}
set victim {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  lappend names [$net getName]
  if {[$net getWire] ne "NULL" && [$net getSigType] eq "CLOCK" && $victim eq ""} {
    set victim [$net getName]
  }
}
if {$victim eq ""} {
  foreach name $names {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      set victim $name
      break
    }
  }
}
set misses 0
set unwired [unwired_nets $block $names]
puts "net_wires $::env(PROBE_DB) as it is: [llength $names] nets, [llength $unwired] of two or more pins without a wire: [lrange $unwired 0 9]"
if {[llength $unwired]} {
  incr misses
}
if {$victim eq ""} {
  puts "net_wires probe: no net of the database has a wire"
  exit 1
}
odb::dbWire_destroy [[$block findNet $victim] getWire]
set unwired [unwired_nets $block $names]
puts "net_wires $::env(PROBE_DB) with the wire of $victim destroyed: [llength $unwired] without a wire: [lrange $unwired 0 9]"
if {$unwired ne [list $victim]} {
  incr misses
}
puts [expr {$misses ? "net_wires probe: FAIL" : "net_wires probe: PASS (the check passes the database and fails it without one wire)"}]
exit [expr {$misses ? 1 : 0}]
