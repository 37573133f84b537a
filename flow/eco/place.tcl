# New cells on free sites clear of the routed wires

# Boxes by row index, for quick overlap tests
proc row_bins {boxes row_y0 row_height} {
  set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set row [expr {int(floor(double($y0 - $row_y0) / $row_height))}]} \
        {$row <= int(floor(double($y1 - $row_y0) / $row_height))} {incr row} {
      dict lappend bins $row $box
    }
  }
  return $bins
}

# A box of another net, or of no net, in the row
proc overlaps_any {bins row box {own {}}} {
  if {![dict exists $bins $row]} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach other [dict get $bins $row] {
    lassign $other a0 b0 a1 b1 net
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 && ($net eq "" || $net ni $own)} {
      return 1
    }
  }
  return 0
}

# Metal1 and Metal2 shapes of the routed nets near a region, vias included
proc wire_boxes {region layers} {
  set block [ord::get_db_block]
  lassign $region rx0 ry0 rx1 ry1
  set found {}
  foreach layer $layers {
    dict set found $layer {}
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] via_x via_y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach item $boxes {
        lassign $item layer x0 y0 x1 y1
        if {[dict exists $found $layer] && $x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
          dict lappend found $layer [list $x0 $y0 $x1 $y1 [$net getName]]
        }
      }
    }
  }
  return $found
}

# Put each cell on the nearest free site, within reach of where it starts, where no routed Metal1 shape of another
# net crosses it and no Metal2 shape lies over it (or over its pins alone); return the cells that find none
proc place_clear {cells reach clearance {whole_cell 1}} {
  if {[llength $cells] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  array set row_of {}
  foreach row $rows {
    set box [$row getBBox]
    lappend row_of([expr {([$box yMin] - $row_y0) / $row_height}]) $row
  }

  # Region around the cells' starts
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set region [list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $reach}] [expr {[tcl::mathfunc::min {*}$ys] - 2 * $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 2 * $reach}] [expr {[tcl::mathfunc::max {*}$ys] + 2 * $reach}]]
  lassign $region rx0 ry0 rx1 ry1

  # Taken sites and routed shapes there
  set taken {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0 || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $rx1 && $rx0 < [$box xMax] && [$box yMin] < $ry1 && $ry0 < [$box yMax]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set taken [row_bins $taken $row_y0 $row_height]
  set wires [wire_boxes $region {Metal1 Metal2}]
  set metal1 [row_bins [lmap box [dict get $wires Metal1] {lassign $box a b c d net; list [expr {$a - $clearance}] \
    [expr {$b - $clearance}] [expr {$c + $clearance}] [expr {$d + $clearance}] $net}] $row_y0 $row_height]
  set metal2 [row_bins [lmap box [dict get $wires Metal2] {lassign $box a b c d net; list [expr {$a - $clearance}] \
    [expr {$b - $clearance}] [expr {$c + $clearance}] [expr {$d + $clearance}] $net}] $row_y0 $row_height]

  set left {}
  foreach inst $cells {
    set master [$inst getMaster]
    set width [$master getWidth]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend pins [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
    set own [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
    lassign [$inst getLocation] start_x start_y
    set candidates {}
    for {set row [expr {($start_y - $row_y0 - $reach) / $row_height}]} {$row <= ($start_y - $row_y0 + $reach) / $row_height} {incr row} {
      if {![info exists row_of($row)]} {
        continue
      }
      foreach segment $row_of($row) {
        set row_box [$segment getBBox]
        set y [$row_box yMin]
        set first [expr {[$row_box xMin] + max(0, ($start_x - $reach - [$row_box xMin]) / $site_width) * $site_width}]
        for {set x $first} {$x <= min($start_x + $reach, [$row_box xMax] - $width)} {incr x $site_width} {
          lappend candidates [list [expr {abs($x - $start_x) + abs($y - $start_y)}] $x $y $row $segment]
        }
      }
    }
    set found 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y row segment
      set box [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
      if {[overlaps_any $taken $row $box] || [overlaps_any $metal1 $row $box $own] ||
          ($whole_cell && [overlaps_any $metal2 $row $box $own])} {
        continue
      }
      set orient [$segment getOrient]
      set blocked 0
      foreach pin $pins {
        lassign $pin p0 q0 p1 q1
        if {$orient eq "MX"} {
          set pin_box [list [expr {$x + $p0}] [expr {$y + $row_height - $q1}] [expr {$x + $p1}] [expr {$y + $row_height - $q0}]]
        } else {
          set pin_box [list [expr {$x + $p0}] [expr {$y + $q0}] [expr {$x + $p1}] [expr {$y + $q1}]]
        }
        if {[overlaps_any $metal2 $row $pin_box $own]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend taken $row $box
      set found 1
      break
    }
    if {!$found} {
      lappend left $inst
    }
  }
  return $left
}
