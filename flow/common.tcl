# Kit views, corners and helpers shared by the OpenROAD stages
set level $::env(LEVEL)
set top $::env(DESIGN_TOP)
set out $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
file mkdir $out/reports

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Standard cells come first, since their units (ps, fF) become the session's.
proc read_timing {} {
  define_corners ss ff
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
  }
  # The SRAMs have only a typical view, read once for each corner.
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
  # hardened partitions, a model for each corner
  foreach lib $::env(BLOCK_LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(BLOCK_LIBS_FF) {
    read_liberty -corner ff $lib
  }
}

proc set_kit_rules {} {
  set_dont_use $::env(DONT_USE)
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Legalisation. Cells that repair or the tree builder added inside a fence
# named in FENCE_JOIN_REGIONS join its group first, since the legaliser
# would otherwise move every one of them out of the fence; in other fences
# only their members stay. Repair buffers on the top's nets across a
# partition land over it and are legalised into rows up to
# PLACE_MAX_DISPLACEMENT away.
proc legalize {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set open 0
    foreach pattern $::env(FENCE_JOIN_REGIONS) {
      if {[string match $pattern [$region getName]]} {
        set open 1
      }
    }
    if {!$open} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[info exists fences]} {
    # The origin decides, not the centre, and an origin on or beyond the
    # core's north edge counts as in the top row: repair puts a buffer on
    # its driver's pin, and one on the top row of a channel had its centre
    # on the fence's top edge, stayed out and could not be legalised
    # (DPL-0036). Another stood on the core's north edge.
    set top_row [expr {[[$block getCoreArea] yMax] - 1}]

    # A repair buffer over a partition has no row there. It goes to the
    # channel fence beside the partition, at its own height, where that is
    # nearer than the band below; the legaliser alone, which may not enter
    # the fences, put it in the band (route-5): a buffer of the spine's event
    # data, repaired onto lane 0 at 40 um above the band, went down to the
    # band, and the net ran 80 um further, unbuffered over the lane, to 713
    # ps of slew at STA's pin. Where the band is nearer, a cell beyond the
    # legaliser's reach (the core's north edge is 145 um above the band) is
    # lowered to it first. Lowering every cell over a partition, in reach or
    # not (864 after the top's placement repair), crowded the band's top
    # row, and two of them found no place. (Route-6a moved them so, and
    # global routing overflowed over lane 0, where it counted one M6 track
    # in each gcell instead of three; that count is fixed in
    # levels/ifw_top_route.tcl, runs/ifw_top_route7.rst.)
    set row_south [ord::microns_to_dbu $::env(ROW_SOUTH)]
    set reach [lindex $::env(PLACE_MAX_DISPLACEMENT) end]
    set reach [expr {$reach eq "" ? 0 : [ord::microns_to_dbu [expr {0.9 * $reach}]]}]
    # The halo beside a partition counts as over it: two buffers on the top
    # row, between a lane and the channel's fence, could go nowhere else.
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    set partitions [lmap inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }]
    set lowered 0
    set sideways 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      set y [expr {min($y, $top_row)}]
      set width [[$inst getMaster] getWidth]
      foreach box $partitions {
        lassign $box x_min y_min x_max y_max
        if {!($x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max)} {
          continue
        }
        # the nearest fence beside the partition that spans this height
        set best {}
        foreach fence $fences {
          lassign $fence group f_x_min f_y_min f_x_max f_y_max
          if {$y < $f_y_min || $y >= $f_y_max || $f_x_max - $f_x_min < $width} {
            continue
          }
          if {$f_x_max <= $x_min + $halo} {
            set distance [expr {$x - ($f_x_max - $width)}]
            set to [expr {$f_x_max - $width}]
          } elseif {$f_x_min >= $x_max - $halo} {
            set distance [expr {$f_x_min - $x}]
            set to $f_x_min
          } else {
            continue
          }
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $to]
          }
        }
        if {[llength $best] && [lindex $best 0] < $y - $row_south} {
          $inst setLocation [lindex $best 1] $y
          incr sideways
        } elseif {$y - $row_south > $reach} {
          $inst setLocation $x [expr {$row_south - [[$inst getMaster] getHeight]}]
          incr lowered
        }
        break
      }
    }
    puts "legalize: cells over partitions: $sideways moved to the channel beside, $lowered lowered to the band"

    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      set y [expr {min($y, $top_row)}]
      foreach fence $fences {
        lassign $fence group x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
    puts "legalize: $joined cells joined the fence they stand in"
  }
  set displacement {}
  if {$::env(PLACE_MAX_DISPLACEMENT) ne ""} {
    set displacement [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
  }
  detailed_placement {*}$displacement
}

# Read the SDC with every object query held to a match: a pattern that
# matches nothing stops the stage instead of dropping a constraint.
proc read_sdc_strict {path} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    proc ::$getter {args} [string map [list GETTER $getter] {
      if {"-quiet" in $args || [llength $args] == 0} {
        return [::sta::GETTER {*}$args]
      }
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      if {"-of_objects" in $options || [string match -* $patterns]} {
        set found [::sta::GETTER {*}$args]
        if {![llength $found]} {
          error "GETTER $args matches nothing"
        }
        return $found
      }
      foreach pattern $patterns {
        if {![llength [::sta::GETTER {*}$options $pattern]]} {
          error "GETTER $pattern matches nothing"
        }
      }
      return [::sta::GETTER {*}$args]
    }]
  }
  set failed [catch {uplevel #0 [list source $path]} message]
  foreach getter $getters {
    rename ::$getter {}
    namespace eval :: [list namespace import ::sta::$getter]
  }
  if {$failed} {
    error "constraints $path: $message"
  }
}

# Setup at the slow corner and hold at both, in ps
proc write_timing_report {path title} {
  set report [open $path w]
  puts $report "$title"
  puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max -scene ss]]"
  puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max -scene ss]]"
  foreach scene {ss ff} {
    puts $report "hold_${scene}_wns_ps [format %.1f [sta::worst_slack -min -scene $scene]]"
    puts $report "hold_${scene}_tns_ps [format %.1f [sta::total_negative_slack -min -scene $scene]]"
  }
  close $report
}

proc design_area_report {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list $count $cells $macros $core_area]
}
