# Chip floorplan

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  return $inst
}

# Core inside the pad ring and the core ring, on whole rows and sites
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set pad_height [um [[$db findMaster sg13g2_IOPadIn] getHeight]]
# Round up to whole sites and rows, with a tolerance so that a size that is already whole stays
set core_width [expr {ceil($core_size / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_size / $row_height - 1e-6) * $row_height}]
set core_x [expr {floor(($die_size - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_size - $core_height) / 2 / $row_height) * $row_height}]
set ring_room [expr {min($core_x, $core_y) - $io_offset - $pad_height}]
set ring_need [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing}]
if {$ring_room < $ring_need} {
  error "floorplan: $ring_room um between pads and core, the core ring needs $ring_need um"
}
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(FLOW_DIR)/common/tracks.tcl
set_routing_layers -signal $signal_layers
puts [format "floorplan: die %.0f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_size $core_width $core_height $core_x $core_y]

# Name the pad ring's supplies, so that the pads join them by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad ring rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pads in the order of each side
set rows {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH}
foreach {side entries} $pad_order {
  set letter [string index $side 0]
  foreach kind $supply_kinds {
    set pool($kind) [lsort -dictionary [lmap inst [$block getInsts] {
      set name [$inst getName]
      expr {[string match u_pad_${kind}_${letter}* $name] ? $name : [continue]}
    }]]
  }
  set pads {}
  foreach entry $entries {
    if {[lsearch -exact $supply_kinds $entry] >= 0} {
      if {[llength $pool($entry)] == 0} {
        error "floorplan: no $entry pad left for the $side side"
      }
      lappend pads [lindex $pool($entry) 0]
      set pool($entry) [lrange $pool($entry) 1 end]
    } else {
      lappend pads [find_inst u_pad_[string map {[ _ ] {}} $entry] ]
      set pads [lreplace $pads end end [[lindex $pads end] getName]]
    }
  }
  foreach kind $supply_kinds {
    if {[llength $pool($kind)] > 0} {
      error "floorplan: $side side has $kind pads without a place: $pool($kind)"
    }
  }
  puts "floorplan: [llength $pads] pads on the $side side"
  place_pads -row [dict get $rows $side] -mode uniform $pads
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond $bond_pad -offset $bond_pad_offset u_pad_*
remove_io_rows

# Put each signal port on the Metal5 shape of its pad cell's pin; the bond pads carry the supply ports
set layer [[$db getTech] findLayer $port_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pad_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq "NULL"} {
    error "floorplan: port [$bterm getName] reaches no pad"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set box [$pad_pin getBBox]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}

# Macro ring on the core edge, every channel the same width
# The east column's channels share what its macros leave of the core's height, and the rows take the same width.
set core_box [$block getCoreArea]
set left [um [$core_box xMin]]
set right [um [$core_box xMax]]
set bottom [um [$core_box yMin]]
set top [um [$core_box yMax]]
set sram [$db findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set long [um [$sram getWidth]]
set short [um [$sram getHeight]]
lassign $east_column east_orient east_macros
set channel [expr {($top - $bottom - [llength $east_macros] * $long - 2 * $short) / ([llength $east_macros] + 1)}]
if {$channel < $channel_min} {
  error [format "floorplan: the core leaves channels of %.2f um, less than %.0f um" $channel $channel_min]
}
puts [format "floorplan: macro ring on the core edge, channels of %.2f um" $channel]

# Place a macro with its lower left corner on the routing grid, a step inward where rounding leaves the core
proc place_on_grid {name x y orient} {
  set inst [find_inst $name]
  set core [[ord::get_db_block] getCoreArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  set step_x [expr {round(0.48 * $units)}]
  set step_y [expr {round(0.42 * $units)}]
  set x [expr {round($x * $units / $step_x) * $step_x}]
  set y [expr {round($y * $units / $step_y) * $step_y}]
  $inst setLocation $x $y
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax]} {
    set x [expr {$x - $step_x}]
  } elseif {[$box xMin] < [$core xMin]} {
    set x [expr {$x + $step_x}]
  }
  if {[$box yMax] > [$core yMax]} {
    set y [expr {$y - $step_y}]
  } elseif {[$box yMin] < [$core yMin]} {
    set y [expr {$y + $step_y}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Rows of macros along the north and south edges, centred, with channels between them
foreach {row y_of} [list $north_row top $south_row bottom] {
  lassign $row orient names
  set width [expr {[llength $names] * $long + ([llength $names] - 1) * $channel}]
  set x [expr {($left + $right - $width) / 2}]
  set y [expr {$y_of eq "top" ? $top - $short : $bottom}]
  foreach name $names {
    place_on_grid $name $x $y $orient
    set x [expr {$x + $long + $channel}]
  }
}

# Columns between the rows: the first a channel above the south row, the last a channel below the north row
foreach {column x_of} [list $east_column east $west_column west] {
  lassign $column orient names
  foreach name $names end {south north} {
    set master [[find_inst $name] getMaster]
    set width [um [$master getHeight]]
    set height [um [$master getWidth]]
    set x [expr {$x_of eq "east" ? $right - $width : $left}]
    set y [expr {$end eq "south" ? $bottom + $short + $channel : $top - $short - $channel - $height}]
    place_on_grid $name $x $y $orient
  }
}

# Partition at the die centre
set inst [find_inst $partition]
set partition_inst $inst
set master [$inst getMaster]
place_on_grid $partition [expr {($die_size - [um [$master getWidth]]) / 2}] \
  [expr {($die_size - [um [$master getHeight]]) / 2}] R0

# Remove rows under macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the channels between neighbouring macros
# A channel that a macro's pin edge faces leaves that macro's station band free.
proc pin_side {inst} {
  return [dict get {R0 south MX north R90 east R270 west} [$inst getOrient]]
}
set band [expr {round($station_reach * $units)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channel_count 0
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x_low [expr {max([$a xMin], [$b xMin])}]
    set x_high [expr {min([$a xMax], [$b xMax])}]
    set y_low [expr {max([$a yMin], [$b yMin])}]
    set y_high [expr {min([$a yMax], [$b yMax])}]
    set limit [expr {1.5 * $channel * $units}]
    set upper [expr {[$a yMin] > [$b yMin] ? $first : $second}]
    set right [expr {[$a xMin] > [$b xMin] ? $first : $second}]
    set lower [expr {$upper eq $first ? $second : $first}]
    set left [expr {$right eq $first ? $second : $first}]
    if {$x_high > $x_low && $y_high < $y_low && $y_low - $y_high <= $limit} {
      set bottom [expr {[pin_side $lower] eq "north" ? $y_high + $band : $y_high}]
      set top [expr {[pin_side $upper] eq "south" ? $y_low - $band : $y_low}]
      set box [list $x_low $bottom $x_high $top]
    } elseif {$y_high > $y_low && $x_high < $x_low && $x_low - $x_high <= $limit} {
      set west [expr {[pin_side $left] eq "east" ? $x_high + $band : $x_high}]
      set east [expr {[pin_side $right] eq "west" ? $x_low - $band : $x_low}]
      set box [list $west $y_low $east $y_high]
    } else {
      continue
    }
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $channel_density
    incr channel_count
  }
}
puts "floorplan: $channel_count channels between macros held at $channel_density% density"

# A band of partial blockage round the partition, so that the registers at its pins leave the router room
# A gap is left where the clock trunk ends, since its buffer is fixed there.
set inner [$partition_inst getBBox]
set band [expr {round($partition_band * $units)}]
set middle [expr {([$inner xMin] + [$inner xMax]) / 2}]
set gap [expr {round($trunk_gap * $units / 2)}]
foreach box [list \
  [list [expr {[$inner xMin] - $band}] [$inner yMax] [expr {[$inner xMax] + $band}] [expr {[$inner yMax] + $band}]] \
  [list [expr {[$inner xMin] - $band}] [expr {[$inner yMin] - $band}] [expr {$middle - $gap}] [$inner yMin]] \
  [list [expr {$middle + $gap}] [expr {[$inner yMin] - $band}] [expr {[$inner xMax] + $band}] [$inner yMin]] \
  [list [expr {[$inner xMin] - $band}] [$inner yMin] [$inner xMin] [$inner yMax]] \
  [list [$inner xMax] [$inner yMin] [expr {[$inner xMax] + $band}] [$inner yMax]]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $partition_band_density
}
puts "floorplan: a band of $partition_band um round the partition held at $partition_band_density% density"

# Keep the metal revision's tie cells and read nets as synthesis wrote them
# Repair would otherwise merge tie cells of one value and leave a bit without its own pair.
set kept 0
foreach inst [$block getInsts] {
  if {[string match *u_metal_bit/u_* [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
}
if {$kept != 2 * $metal_bits} {
  error "floorplan: $kept metal revision tie cells, expected [expr {2 * $metal_bits}]"
}
puts "floorplan: $kept metal revision tie cells kept from repair"

source $::env(FLOW_DIR)/common/save.tcl
