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
set trunk_length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  incr trunk_length $length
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
puts [format "place: clock trunk of %d buffers over %.0f um from %s to the partition, %d sinks at its end" \
  $index [microns $trunk_length] $clock_pad [llength $sinks]]

# Net driven by a tie cell
proc is_tied {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && ![string match *dbBTerm* $driver] &&
                [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Find each macro's station registers: flip-flops whose D or Q is wired straight to one of its pins
# Tied pins are passed over, since reset synchronizers and others share the constant with them.
set stations {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [string match *CLK $pin] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [is_tied $net]} {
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

# Instance name without escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Station instance that holds a cell, or nothing
proc station_owner {inst} {
  global station_instances
  set depth [llength [split $station_instances /]]
  set parts [split [plain_name $inst] /]
  if {[llength $parts] <= $depth} {
    return ""
  }
  set owner [join [lrange $parts 0 [expr {$depth - 1}]] /]
  return [expr {[string match $station_instances $owner] ? $owner : ""}]
}

# Band in front of a macro's pin edge, from the halo out to the reach, on whole rows and sites
proc station_fence {macro} {
  global macro_halo station_reach
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set box [$macro getBBox]
  set near [expr {round($macro_halo * $units)}]
  set far [expr {round($station_reach * $units)}]
  switch [$macro getOrient] {
    R0   {lassign [list [$box xMin] [expr {[$box yMin] - $far}] [$box xMax] [expr {[$box yMin] - $near}]] x0 y0 x1 y1}
    MX   {lassign [list [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $far}]] x0 y0 x1 y1}
    R90  {lassign [list [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]] x0 y0 x1 y1}
    R270 {lassign [list [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]] x0 y0 x1 y1}
  }
  set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_width)) * $site_width}]
  set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site_width)) * $site_width}]
  set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row_height)) * $row_height}]
  set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $row_height)) * $row_height}]
  return [list $x0 $y0 $x1 $y1]
}

# Registers and clock gates of each station instance
set station_members {}
foreach inst [$block getInsts] {
  set owner [station_owner $inst]
  if {$owner ne "" && ([is_scan_flop $inst] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]])} {
    dict lappend station_members $owner $inst
  }
}

# Fence each macro's station registers into the band in front of its pin edge
# A bank's fence takes every register of the station instance that drives its pins, and its clock gate, so that
# the registers of the correction loop that no macro pin reaches stay at the bank too. Other cells stay out.
set fenced 0
set by_macro {}
dict for {cell iterm} $stations {
  dict lappend by_macro [$iterm getInst] $cell
}
dict for {macro cells} $by_macro {
  set members $cells
  set owners [lsort -unique [lmap cell $cells {station_owner $cell}]]
  foreach owner $owners {
    if {$owner ne "" && [dict exists $station_members $owner]} {
      foreach inst [dict get $station_members $owner] {
        if {[lsearch -exact $members $inst] < 0} {
          lappend members $inst
        }
      }
    }
  }
  set name station_[string map {/ _} [file dirname [plain_name $macro]]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set fence [station_fence $macro]
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  lassign $fence x0 y0 x1 y1
  puts [format "place: fence %s of %.1f x %.1f um holds %d cells at %.0f%%" $name [microns [expr {$x1 - $x0}]] \
    [microns [expr {$y1 - $y0}]] [llength $members] [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
  incr fenced [llength $members]
}
puts "place: $fenced cells fenced at [dict size $by_macro] macros"

source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/chip/ties.tcl

# Place once to learn where the flip-flops are
global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/chip/stitch.tcl

# Place again with the chains
global_placement -incremental -timing_driven -density $place_density

source $::env(FLOW_DIR)/chip/metal_bits.tcl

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
        set start [expr {[info exists next($row)] ? $next($row) : max([$row_box xMin], [$box xMin])}]
        set x [expr {max($start, $position - $width / 2)}]
        set x [expr {[$row_box xMin] + int(ceil(double($x - [$row_box xMin]) / $site)) * $site}]
        if {$x + $width > min([$row_box xMax], [$box xMax])} {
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

set packing {}
dict for {cell iterm} $stations {
  dict lappend packing [$iterm getInst] [list $cell $iterm]
}
dict for {macro cells} $packing {
  pack_stations $macro $cells
}
puts "place: [dict size $stations] station registers packed in front of their macro pins"

# Repair with the stations in place
estimate_parasitics -placement
repair_design
repair_timing -setup

# Take repair cells back out of the station fences, which the repair adds them to beside their drivers
# A buffer placed out along a bus would otherwise be pulled back into its driver's fence on legalization.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} {
      $group removeInst $inst
    }
  }
}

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
