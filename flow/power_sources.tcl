# Feed points of the top's supplies for signoff's IR-drop check, printed as
# the [power] lines of signoff/ifw_top.toml. The chip's bumps are taken to
# sit over every M9 strap at a quarter and three quarters of the die height,
# one point each, which gives a bump pitch of about 41 x 99 um for each rail.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set heights [list [expr {$die_height / 4}] [expr {3 * $die_height / 4}]]

puts "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach y $heights {
        if {$y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "power sources: no M9 strap of $name"
  }
  puts "sources.$name = \[[join [lsort -dictionary $points] ", "]\]"
}
