# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Row segments by their lower edge
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Boxes that a group must keep clear of: placed cells, macros, the partition, fences and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Blockages, partial ones included, since the legalizer's check refuses a fixed cell under any
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# List one group's cells in placement order, with a tie cell ahead of the inputs it holds
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set members {}
set used {}
set held $spare_tie_fanout
set ties 0
foreach {master_name count} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  regsub {_[0-9]+$} [string map {sg13g2_ {}} $master_name] {} kind
  for {set copy 0} {$copy < $count} {incr copy} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$held == $spare_tie_fanout} {
        lappend members [list [format %s_%d [string map {sg13g2_ {}} $spare_tie] $ties] $tie_master [list $tie_pin $ties]]
        incr ties
        set held 0
      }
      lappend pins [$mterm getName] [expr {$ties - 1}]
      incr held
    }
    set index [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
    dict set used $kind [expr {$index + 1}]
    lappend members [list ${kind}_$index $master $pins]
  }
}

# Share the members among the group's rows by width
set total 0
foreach member $members {
  incr total [[lindex $member 1] getWidth]
}
set target [expr {double($total) / $spare_rows}]
set lines [lrepeat $spare_rows {}]
set line 0
set fill 0
set width 0
foreach member $members {
  set member_width [[lindex $member 1] getWidth]
  if {$fill > 0 && $fill + $member_width > $target + $site_width && $line < $spare_rows - 1} {
    incr line
    set fill 0
  }
  lset lines $line [concat [lindex $lines $line] [list $member]]
  incr fill $member_width
  set width [expr {max($width, $fill)}]
}
set height [expr {$spare_rows * $row_height}]

# Whether a box of whole rows from a lower left corner lies on free, legal sites
proc free_box {x y} {
  global segments obstacles width height row_height site_width spare_rows
  for {set line 0} {$line < $spare_rows} {incr line} {
    set row_y [expr {$y + $line * $row_height}]
    if {![dict exists $segments $row_y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $segments $row_y] {
      lassign $segment x0 x1
      if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site_width == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
      return 0
    }
  }
  return 1
}

# Moves from a grid point within the allowed shift, nearest first, on sites and rows
set shift [expr {round($spare_shift * $units)}]
set step [expr {4 * $site_width}]
set moves {}
for {set dy [expr {-($shift / $row_height) * $row_height}]} {$dy <= $shift} {incr dy $row_height} {
  for {set dx [expr {-($shift / $step) * $step}]} {$dx <= $shift} {incr dx $step} {
    if {abs($dx) + abs($dy) <= $shift} {
      lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
}
set moves [lsort -integer -index 0 $moves]

# Find each grid point's box: on the point, else the nearest free one within the shift
set pitch [expr {round($spare_pitch * $units)}]
lassign $spare_offset offset_x offset_y
set candidates {}
set skipped {}
for {set grid_y [expr {[$core yMin] + round($offset_y * $units)}]} {$grid_y < [$core yMax]} {incr grid_y $pitch} {
  for {set grid_x [expr {[$core xMin] + round($offset_x * $units)}]} {$grid_x < [$core xMax]} {incr grid_x $pitch} {
    set start_x [expr {[$core xMin] + (($grid_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set start_y [expr {[$core yMin] + (($grid_y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set found ""
    foreach move $moves {
      lassign $move distance dx dy
      if {[free_box [expr {$start_x + $dx}] [expr {$start_y + $dy}]]} {
        set found $move
        break
      }
    }
    if {$found eq ""} {
      lappend skipped [format "(%.0f, %.0f)" [microns $grid_x] [microns $grid_y]]
    } else {
      lassign $found distance dx dy
      lappend candidates [list $distance [expr {$start_x + $dx}] [expr {$start_y + $dy}]]
    }
  }
}

# Keep the boxes on their points, then shifted ones nearest first, each clear of the spacing to those kept
# A point on a macro or the partition would otherwise crowd its group against the edge beside a neighbour's.
set spacing [expr {round($spare_spacing * $units)}]
set kept {}
set crowded 0
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance x y
  set clear 1
  foreach other $kept {
    lassign $other - other_x other_y
    if {$distance > 0 && abs($x - $other_x) + abs($y - $other_y) < $spacing} {
      set clear 0
    }
  }
  if {$clear} {
    lappend kept $candidate
  } else {
    incr crowded
  }
}

# Create each group's ties and cells, row by row from the west, groups numbered from the south-west
set groups 0
set shifted 0
set farthest 0
set spare_count 0
foreach candidate [lsort -integer -index 2 [lsort -integer -index 1 $kept]] {
  lassign $candidate distance x y
  if {$distance > 0} {
    incr shifted
    set farthest [expr {max($farthest, $distance)}]
  }
  set prefix [format "%sg%03d_" $spare_prefix $groups]
  set tie_nets {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend tie_nets [odb::dbNet_create $block ${prefix}tie_$tie]
  }
  set row_y $y
  foreach members_of_line $lines {
    set orient [lindex [dict get $segments $row_y] 0 2]
    set cell_x $x
    foreach member $members_of_line {
      lassign $member name master pins
      set inst [odb::dbInst_create $block $master $prefix$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [lindex $tie_nets $tie]
      }
      # Keep repair off the logic and ties; a flip-flop stays free, since a dont-touch one stops the tree builder
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr cell_x [$master getWidth]
      incr spare_count
    }
    incr row_y $row_height
  }
  incr groups
}
puts [format "spares: %d groups of %d cells (%d ties) on a %.0f um grid, %d shifted by up to %.1f um" \
  $groups [llength $members] $ties $spare_pitch $shifted [microns $farthest]]
puts "spares: $crowded shifted groups dropped within [format %.0f $spare_spacing] um of another"
if {[llength $skipped] > 0} {
  puts "spares: [llength $skipped] grid points skipped, nothing free within [format %.0f $spare_shift] um: [join $skipped {, }]"
}
puts [format "spares: %d cells of %.1f x %.1f um groups" $spare_count [microns $width] [microns $height]]
