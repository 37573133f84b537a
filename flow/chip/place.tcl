# Chip placement, clock trunk, stations and scan chains

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Time the forwarded clock and its source through their pads, since no tree is to come on that path
# The clock pads then cancel against the data pads, as they will once every clock is propagated.
set_propagated_clock [get_clocks $forwarded_clocks]

proc find_iterm {path} {
  set split [string last / $path]
  set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "place: no instance for $path"
  }
  return [$inst findITerm [string range $path [expr {$split + 1}] end]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a cell on the row and site nearest to a point
proc place_on_row {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "place: no row at ([microns $x], [microns $y]) for [$inst getName]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set column [expr {round(double($x - $width / 2 - [$box xMin]) / $site)}]
  set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - $width) / $site))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
}

# Buffer the core clock from its pad to the partition's clock pin
# The trunk runs north from the pad, east above the south row, then north to the partition.
set clock_net [[find_iterm $clock_pad] getNet]
set partition_inst [$block findInst $partition]
set partition_clock [iterm_center [$partition_inst findITerm core_clk]]
lassign [iterm_center [find_iterm $clock_pad]] pad_x pad_y
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set turn_y [expr {$south_top + int(($macro_halo + $station_reach + $macro_halo) * $units)}]
set end_x [lindex $partition_clock 0]
set end_y [expr {[lindex $partition_clock 1] - int(2 * $partition_halo * $units)}]
# The first buffer stands just inside the core above the pad, so that the pad drives a short wire only
set start_y [expr {[[$block getCoreArea] yMin] + int($clock_trunk_start * $units)}]
set corners [list [list $pad_x $start_y] [list $pad_x $turn_y] [list $end_x $turn_y] [list $end_x $end_y]]
set spacing [expr {$clock_trunk_spacing * $units}]
set points [list [list $pad_x $start_y]]
set carried 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set position [expr {$spacing - $carried}]
  while {$position <= $length} {
    set share [expr {$position / $length}]
    lappend points [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
    set position [expr {$position + $spacing}]
  }
  set carried [expr {$length - ($position - $spacing)}]
}
lappend points [list $end_x $end_y]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $sinks {
  $iterm disconnect
}
set master [$db findMaster $clock_trunk_buffer]
set driven $clock_net
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $master clock_trunk_$index]
  set net [odb::dbNet_create $block core_clock_trunk_$index]
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $net
  place_on_row $buffer {*}$point
  $buffer setPlacementStatus FIRM
  set driven $net
  incr index
}
foreach iterm $sinks {
  $iterm connect $driven
}
puts "place: clock trunk of $index buffers from $clock_pad to the partition, [llength $sinks] sinks at its end"

# Find each macro's station registers: flip-flops whose D or Q is wired straight to one of its pins
set stations {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [string match *CLK $pin] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set role [[$other getMTerm] getName]
      if {($role eq "D" || $role eq "Q") && [is_scan_flop $cell] && ![dict exists $stations $cell]} {
        dict set stations $cell $iterm
        incr count
      }
    }
  }
  puts "place: $count station registers at [$inst getName]"
}

# Place once to learn where the flip-flops are
global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/chip/stitch.tcl

# Place again with the chains
global_placement -incremental -timing_driven -density $place_density

# Pack each macro's station registers into the rows just outside its halo, in the order of their pins
# Rows beside a row macro take several registers each, rows beside a turned macro one each.
proc pack_stations {macro cells} {
  global macro_halo station_reach
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set near [expr {round($macro_halo * $units)}]
  set far [expr {round($station_reach * $units)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    switch $orient {
      R0 {set fits [expr {[$row_box yMax] <= [$box yMin] - $near && [$row_box yMin] >= [$box yMin] - $far}]}
      MX {set fits [expr {[$row_box yMin] >= [$box yMax] + $near && [$row_box yMax] <= [$box yMax] + $far}]}
      R90 {set fits [expr {[$row_box xMin] < [$box xMax] + $far && [$row_box xMax] > [$box xMax] + $far && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]}]}
      R270 {set fits [expr {[$row_box xMax] > [$box xMin] - $far && [$row_box xMin] < [$box xMin] - $far && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]}]}
    }
    if {$fits && [$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] || $fits && $orient in {R90 R270}} {
      lappend rows $row
    }
  }
  set sorted [lsort -integer -index 1 [lmap entry $cells {
    lassign $entry cell iterm
    lassign [iterm_center $iterm] x y
    list $cell [expr {$orient in {R0 MX} ? $x : $y}]
  }]]
  array set next {}
  set used {}
  foreach entry $sorted {
    lassign $entry cell position
    set master [$cell getMaster]
    set width [$master getWidth]
    set best ""
    foreach row $rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {$orient in {R0 MX}} {
        set depth [expr {$orient eq "R0" ? [$box yMin] - [$row_box yMin] : [$row_box yMax] - [$box yMax]}]
        set start [expr {[info exists next($row)] ? $next($row) : [$row_box xMin]}]
        set x [expr {max($start, $position - $width / 2)}]
        set x [expr {[$row_box xMin] + int(ceil(double($x - [$row_box xMin]) / $site)) * $site}]
        if {$x + $width > [$row_box xMax]} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $position) + $depth}]
      } else {
        if {[lsearch -exact $used $row] >= 0} {
          continue
        }
        if {$orient eq "R90"} {
          set edge [expr {max([$row_box xMin], [$box xMax] + $near)}]
          set x [expr {[$row_box xMin] + int(ceil(double($edge - [$row_box xMin]) / $site)) * $site}]
          set depth [expr {$x + $width - [$box xMax]}]
        } else {
          set edge [expr {min([$row_box xMax], [$box xMin] - $near) - $width}]
          set x [expr {[$row_box xMin] + int(floor(double($edge - [$row_box xMin]) / $site)) * $site}]
          set depth [expr {[$box xMin] - $x}]
        }
        if {$depth > $far} {
          continue
        }
        set cost [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $position)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq ""} {
      error "place: no row left for the station register [$cell getName] of [$macro getName]"
    }
    lassign $best cost row x
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    if {$orient in {R0 MX}} {
      set next($row) [expr {$x + $width}]
    } else {
      lappend used $row
    }
  }
}

set by_macro {}
dict for {cell iterm} $stations {
  dict lappend by_macro [$iterm getInst] [list $cell $iterm]
}
dict for {macro cells} $by_macro {
  pack_stations $macro $cells
}
puts "place: [dict size $stations] station registers packed in front of their macro pins"

# Repair with the stations in place
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize the other cells around the stations, then free the stations for later steps
detailed_placement
dict for {cell iterm} $stations {
  $cell setPlacementStatus PLACED
}
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/save.tcl
write_verilog $::env(RESULTS_DIR)/placed.v
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/gate.tcl
