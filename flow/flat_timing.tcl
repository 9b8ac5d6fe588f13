# Flat timing of ifw_top with its partitions' final netlists, one mode and corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set smoke [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF)}]

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# Liberty of this corner only, standard cells first for their units
foreach lib $::env(FLAT_LIBS) {
  need_file $lib
  read_liberty $lib
}

# netlists of all three levels
foreach netlist $::env(FLAT_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
sta::redirect_string_begin
set linked [link_design $::env(FLAT_TOP)]
set said [sta::redirect_string_end]
if {!$linked} {
  puts -nonewline $said
  error "link of $::env(FLAT_TOP) failed"
}

# Taps, fill and decap cells have neither Liberty nor pins, so they link as
# empty black boxes. Any other missing cell, or another link warning, fails.
set physical {}
foreach line [split [string trim $said] \n] {
  if {[regexp {module (\S+) not found\.? } $line -> module]} {
    dict incr physical $module
  } elseif {$line ne ""} {
    error "link: $line"
  }
}
dict for {module count} $physical {
  if {![string match TAPCELL* $module] && ![string match FILLER* $module] && ![string match DECAP* $module]} {
    error "link: $module has no Liberty and no module"
  }
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {[llength [get_pins -quiet -of_objects $instances]]} {
    error "link: $module has no Liberty but is connected"
  }
  puts "flat: [llength $instances] instances of $module linked as empty black boxes"
}

# Sign-off writes a flat layout's SPEF with '|' as divider when names hold a
# '/', so each file is read with the divider that it declares. A name that
# the netlist lacks means that the SPEF is of another layout, so any warning
# of the reader is an error.
proc read_parasitics {path args} {
  need_file $path
  set spef [open $path]
  set divider ""
  while {[gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $spef
  if {$divider eq ""} {
    error "$path has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set said [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $said
  if {$failed} {
    error "parasitics $path: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $said problem]} {
    error "parasitics $path: $problem"
  }
}

# parasitics: the top's, then each partition instance's under its path
if {!$smoke} {
  read_parasitics $::env(FLAT_SPEF_TOP)
  foreach {module spef} $::env(FLAT_SPEF_BLOCKS) {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
    if {![llength $instances]} {
      error "no instance of $module in $::env(FLAT_TOP)"
    }
    foreach instance $instances {
      puts "flat: [get_full_name $instance] takes $spef"
      read_parasitics $spef -path [get_full_name $instance]
    }
  }
}

# constraints
# Any warning while the constraints are read is an error here, so that a
# pattern matching nothing in the flat netlist cannot drop a constraint.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {
  source $::env(FLAT_SDC)

  # The SRAMs have only a typical view. Their partitions' constraints derate
  # them by 10%, which the top's constraints do not repeat, so it is set again.
  set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  error "constraints $::env(FLAT_SDC): $message"
}
if {[regexp -line {^(Warning|Error).*$} $said problem]} {
  error "constraints $::env(FLAT_SDC): $problem"
}
if {![llength $srams]} {
  error "no SRAM cell found for the 10% derate"
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# annotation
# Sign-off asks only loaded nets for parasitics. An unused input port or an
# open output has no wire to extract, so drivers without a load are counted
# apart.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation named $name, which is no pin"
  }
  if {[$pin is_top_level_port]} {
    set net [sta::find_net $name]
    set own 0
  } else {
    set net [$pin net]
    set own 1
  }
  if {$net eq "NULL"} {
    return 0
  }
  set pins [llength [get_pins -quiet -of_objects $net]]
  set ports [llength [get_ports -quiet -of_objects $net]]
  return [expr {$pins - $own + $ports - (1 - $own) > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing [open $out.unannotated w]
puts -nonewline $listing $annotation
close $listing
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated names partial]} {
  error "report_parasitic_annotation gave no counts"
}
set unloaded 0
if {!$smoke} {
  foreach name [split [string trim $names] \n] {
    if {![loaded [string trim $name]]} {
      incr unloaded
    }
  }
}
puts "flat: $unannotated unannotated drivers, $unloaded of them without a load, $partial partially annotated"

# figures
set figures [open $out.figures w]
foreach {side label} {max setup min hold} {
  puts $figures "${label}_wns_ps [format %.1f [sta::worst_slack -$side]]"
  puts $figures "${label}_tns_ps [format %.1f [sta::total_negative_slack -$side]]"
}
puts $figures "unannotated_drivers [expr {$unannotated - $unloaded}]"
puts $figures "unloaded_unannotated_drivers $unloaded"
puts $figures "partially_unannotated_drivers $partial"
close $figures

# worst paths
set paths [open $out.paths w]
puts $paths "mode $mode, corner $corner"
close $paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format end -digits 1 >> $out.paths
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out.paths
}
