# Move the cells under the router's last markers and route their nets again

# Read the markers of a router report as {layer x0 y0 x1 y1} in database units
proc read_markers {path} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach {match x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $text] {
    lappend markers [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
  }
  return $markers
}

# Standard cells within reach of a marker
proc cells_near {marker reach} {
  lassign $marker layer x0 y0 x1 y1
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
      lappend found $inst
    }
  }
  return $found
}

proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Give the cells under each marker room, let the legalizer move them, and free their nets for the router
proc repair_markers {markers padding} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set cells {}
  foreach marker $markers {
    foreach inst [cells_near $marker $units] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  if {[llength $cells] == 0} {
    return {}
  }
  set names [lmap inst $cells {$inst getName}]
  puts "eco: [llength $markers] markers, moving [llength $cells] cells: [lrange $names 0 9]"
  set nets [signal_nets $cells]
  global_route -start_incremental
  set_placement_padding -instances $names -left $padding -right $padding
  detailed_placement
  set_placement_padding -instances $names -left 0 -right 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return $nets
}
