# Supply feed points: 16 um bump pads on a 40 um array, VDD and VSS in a checkerboard, each fed where its own M9 and M8 straps cross under it
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# The array is centred on the die. A micro-bump array of this pitch gives
# each rail a bump every 56.6 um on the diagonal.
set bump_pitch 40.0
set pad_width 16.0
set columns [expr {int(($die_width - $pad_width) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_width) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  return $boxes
}

puts "\[power\]"
foreach name {VDD VSS} parity {0 1} {
  set net [$block findNet $name]
  set verticals [strap_boxes $net M9]
  set horizontals [strap_boxes $net M8]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set pad_west [expr {$first_x + $column * $bump_pitch - $pad_width / 2}]
      set pad_south [expr {$first_y + $row * $bump_pitch - $pad_width / 2}]
      set pad_east [expr {$pad_west + $pad_width}]
      set pad_north [expr {$pad_south + $pad_width}]
      set fed 0
      foreach vertical $verticals {
        lassign $vertical x_min y_min x_max y_max
        if {$x_min < $pad_west || $x_max > $pad_east} {
          continue
        }
        set x [expr {($x_min + $x_max) / 2}]
        foreach horizontal $horizontals {
          lassign $horizontal west south east north
          set y [expr {($south + $north) / 2}]
          if {$y < $pad_south || $y > $pad_north || $y < $y_min || $y > $y_max || $x < $west || $x > $east} {
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr fed
        }
      }
      if {!$fed} {
        error "power sources: no $name strap crossing under the pad at column $column, row $row"
      }
    }
  }
  # Lines of a few points each, since OpenROAD garbles a printed line of
  # more than 4 kB.
  set points [lsort -dictionary -unique $points]
  puts "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 6} {
    puts "  [join [lrange $points $index [expr {$index + 5}]] ", "],"
  }
  puts "\]"
}
