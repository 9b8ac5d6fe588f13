# Facts of a placed database for flow/check_floorplan.py, as JSON
set block_db $::env(CHECK_DB)
read_db $block_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Start utilization: the synthesized cells of the floorplan checkpoint, before
# taps, ties and repair. read_verilog leaves their source NONE.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set netlist_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$inst getSourceType] in {NONE NETLIST} && [$master getType] eq "CORE"} {
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# every standard cell and the macros of the checked database
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
}

# macros, with the clearance to the nearest placement row (the legaliser
# places cells on rows only, also after global placement)
set rows [lmap row [$block getRows] {$row getBBox}]
set macro_lines {}
foreach macro $macros {
  set box [$macro getBBox]
  set clearance 1e9
  foreach other $rows {
    set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
    set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
    set clearance [expr {min($clearance, max($dx, $dy))}]
  }
  lappend macro_lines "{\"name\": [quoted [$macro getName]], \"master\": [quoted [[$macro getMaster] getName]],\
    \"orient\": [quoted [$macro getOrient]], \"status\": [quoted [$macro getPlacementStatus]],\
    \"box\": [box_um $box], \"row_clearance\": [um $clearance]}"
}

# pins
set pin_lines {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_lines "{\"name\": [quoted [$term getName]], \"use\": [quoted [$term getSigType]],\
        \"layer\": [quoted [[$box getTechLayer] getName]], \"box\": [box_um $box]}"
    }
  }
}

# scan: every flop a scan flop, its SE pin driven from the scan_en port
# through buffers and delay cells only
proc driving_port {net} {
  while {$net ne "NULL"} {
    set term [lindex [$net getBTerms] 0]
    if {$term ne ""} {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # buffers and the HB delay cells that hold repair puts on scan_en
    set master [[[$driver getInst] getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master])} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set scan_flops 0
set other_flops {}
set wrong_enable {}
set enable_source {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$cell findITerm SE] getNet]
    if {![dict exists $enable_source $net]} {
      dict set enable_source $net [driving_port $net]
    }
    if {[dict get $enable_source $net] ne "scan_en"} {
      lappend wrong_enable [quoted [$cell getName]]
    }
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    lappend other_flops [quoted [$cell getName]]
  }
}

# layers used by pins, supply wires and obstructions
set layer_lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set obstruction_tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  dict set obstruction_layers $layer 1
  if {$layer eq "M6"} {
    lappend obstruction_tracks [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set m6_tracks [lmap y [lsort -integer -unique [$m6_grid getGridY]] {um $y}]
set m6_supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_supply "\[[um [$box yMin]], [um [$box yMax]]\]"
      }
    }
  }
}
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [quoted [$layer getName]]
  }
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [quoted [$net getName]]
  }
}

# cells of each threshold flavour, fill, taps and macros aside
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set json [open $::env(CHECK_JSON) w]
puts $json "{"
puts $json "\"database\": [quoted $block_db],"
puts $json "\"design\": [quoted [$block getName]],"
puts $json "\"die\": [box_um $die],"
puts $json "\"core\": [box_um $core],"
puts $json "\"netlist_cell_area\": $netlist_area,"
puts $json "\"cell_area\": $cell_area,"
puts $json "\"macro_area\": $macro_area,"
puts $json "\"macros\": \[[join $macro_lines ",\n"]\],"
puts $json "\"pins\": \[[join $pin_lines ",\n"]\],"
puts $json "\"scan_flops\": $scan_flops,"
puts $json "\"cells_by_flavour\": {[join [lmap {flavour count} $flavours {format {"%s": %d} $flavour $count}] ", "]},"
puts $json "\"other_flops\": \[[join $other_flops ", "]\],"
puts $json "\"scan_enable_elsewhere\": \[[join $wrong_enable ", "]\],"
puts $json "\"routing_layers\": \[[join $layer_order ", "]\],"
puts $json "\"supply_layers\": \[[join [lmap layer [dict keys $supply_layers] {quoted $layer}] ", "]\],"
puts $json "\"supply_nets\": \[[join $supply_nets ", "]\],"
puts $json "\"obstruction_layers\": \[[join [lmap layer [dict keys [expr {[info exists obstruction_layers] ? $obstruction_layers : {}}]] {quoted $layer}] ", "]\],"
puts $json "\"m6_tracks\": \[[join $m6_tracks ", "]\],"
puts $json "\"m6_obstruction_tracks\": \[[join $obstruction_tracks ", "]\],"
puts $json "\"m6_supply_spans\": \[[join $m6_supply ", "]\]"
puts $json "}"
close $json
