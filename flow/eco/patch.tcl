# Functional ECO on the routed chip

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
source $::env(FLOW_DIR)/common/route_setup.tcl
source $::env(FLOW_DIR)/common/drc_count.tcl
source $::env(ECO_PATCH)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the routed database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed database"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc pin_sets {} {
  set sets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set sets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $sets
}

# Record the start: cells and each net's pins
set pins_before [pin_sets]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Take the fill out, so that new cells find free sites; the final stage fills the rows again
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill cells taken out"

global_route -start_incremental

# Create the new nets, then the new cells and registers on them
set new_nets {}
proc eco_net {source} {
  global new_nets
  lassign $source kind name
  if {$kind eq "net"} {
    return [find_net $name]
  }
  if {![dict exists $new_nets $name]} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      error "eco: the new net $name exists already"
    }
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $new_nets $name]
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  dict for {pin source} $pins {
    [$inst findITerm $pin] connect [eco_net $source]
  }
  lappend new_cells $inst
}

# Registers take the clock and scan enable of the register one bit below, and go into its chain just ahead of it
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master neighbour_name pins
  set neighbour [find_inst $neighbour_name]
  set inst [odb::dbInst_create $block [find_master $master] $name]
  dict for {pin source} $pins {
    [$inst findITerm $pin] connect [eco_net $source]
  }
  foreach pin {CLK SCE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  set chain_net [[$neighbour findITerm SCD] getNet]
  [$neighbour findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  [$neighbour findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "eco: register $name on clock [[[$inst findITerm CLK] getNet] getName], in the chain ahead of $neighbour_name"
  lappend new_cells $inst
  lappend new_registers $inst
}

# Move the changed inputs to their new logic
set loose {}
foreach entry $eco_reconnect {
  lassign $entry name pin old source
  set iterm [[find_inst $name] findITerm $pin]
  set was [$iterm getNet]
  if {[$was getName] ne $old} {
    error "eco: $name/$pin is on [$was getName], the patch expects $old"
  }
  $iterm disconnect
  $iterm connect [eco_net $source]
  lappend loose $was
  puts "eco: $name/$pin moved from $old to [[$iterm getNet] getName]"
}

# Sweep the logic that now drives nothing, from the freed nets back towards the registers
set removed {}
while {[llength $loose] > 0} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dfrbp|dllrq|lgcp|tie} $master] || [llength [lmap iterm [$inst getITerms] \
        {expr {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]] > 0} {
      continue
    }
    lappend removed [list [$inst getName] $master]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend loose $input
      }
    }
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells swept: [lmap item $removed {lindex $item 0}]"

# Free the wires of every net whose pins changed, but for those that only gain pins
set changed {}
set grown {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set kept [expr {[dict exists $pins_before $name] && [$net getWire] ne "NULL"}]
    foreach pin [expr {$kept ? [dict get $pins_before $name] : {}}] {
      if {[lsearch -exact -sorted $pins $pin] < 0} {
        set kept 0
      }
    }
    if {$kept} {
      lappend grown $name
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets with new pins, [llength $grown] of them keep their wires and gain a branch"

# Start each new cell at the middle of the placed cells that it connects to, the new ones in later rounds
proc placed_center {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed [$peer getName]]} {
        continue
      }
      set box [$peer getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
  set later {}
  set starts {}
  foreach inst $waiting {
    set center [placed_center $inst $placed]
    if {$center eq ""} {
      lappend later $inst
    } else {
      lappend starts $inst $center
    }
  }
  foreach {inst center} $starts {
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "eco: no start place for [lmap inst $waiting {$inst getName}]"
}

# Move each new cell to a free site that no routed wire crosses, so that the router needs to move no neighbour
source $::env(FLOW_DIR)/eco/place.tcl
set reach [expr {round($eco_reach * $units)}]
set clearance [expr {round($eco_clearance * $units)}]
set left [place_clear $new_cells $reach $clearance]
set open_pins [place_clear $left $reach $clearance 0]
puts "eco: [llength $new_cells] new cells, [expr {[llength $new_cells] - [llength $left]}] of them on sites clear of\
  routed Metal1 and Metal2, [expr {[llength $left] - [llength $open_pins]}] more clear over their pins,\
  [llength $open_pins] left to the legalizer: [lmap inst $left {$inst getName}]"

# Legalize the new cells only, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  set box [$inst getBBox]
  puts [format "eco: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}
global_connect

global_route -end_incremental

# Wire shapes of the routed nets around the new cells, to find any that the router moves
proc wire_prints {names} {
  set prints {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      $walker begin [$net getWire]
      while {[$walker next $shape]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set prints [$net getName] [lsort $boxes]
  }
  return $prints
}

set new_boxes [lmap inst $new_cells {$inst getBBox}]
set around [expr {round($eco_watch * $units)}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $new_boxes {$box xMin}]] - $around}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $new_boxes {$box yMin}]] - $around}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $new_boxes {$box xMax}]] + $around}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $new_boxes {$box yMax}]] + $around}]
set watched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend watched [$net getName]
      break
    }
  }
}
set prints_before [wire_prints $watched]

proc moved_nets {nets before} {
  set moved {}
  dict for {name boxes} [wire_prints $nets] {
    if {[dict get $before $name] ne $boxes} {
      lappend moved $name
    }
  }
  return $moved
}

# Route; where the router moves a net that the patch does not touch, take the route back, hold that net
# as a special net under obstructions over its wires and pins, and route again
set holding {}
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  begin_trial
  set obstructions {}
  foreach name $holding {
    set net [$block findNet $name]
    $net setSpecial
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer Metal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] via_x via_y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr {$via_x + [$box xMin]}] \
            [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      } else {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route.drc.rpt -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach name $holding {
    [$block findNet $name] clearSpecial
  }
  detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route.drc.rpt
  set moved [moved_nets $watched $prints_before]
  set markers [drc_markers $reports/route.drc.rpt]
  puts "eco: route round $round, [llength $holding] nets held, [llength $moved] moved: $moved,\
    $markers markers"
  if {([llength $moved] == 0 && $markers == 0) || $round == $eco_route_rounds} {
    end_trial -keep
    break
  }
  end_trial -undo
  foreach name $moved {
    if {[lsearch -exact $holding $name] < 0} {
      lappend holding $name
    }
  }
}
puts "eco: [llength $changed] nets routed again, [drc_markers $reports/route.drc.rpt] markers left"
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "eco: $wiring_faults wiring faults after routing"
}

# Repair antennas on the new wires, a round at most three times
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $reports/route.antenna.rpt
  set violations [file size $reports/route.antenna.rpt]
  if {$violations == 0} {
    break
  }
  puts "eco: antenna violations reported, repair round [expr {$round + 1}]"
  repair_antennas $antenna_cell -iterations 3
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route.drc.rpt -verbose 1
}

# Trace the chains with the new registers in them; they stay balanced within the count of new registers
source $::env(FLOW_DIR)/eco/chains.tcl
set lengths [write_traced_chains $::env(RESULTS_DIR)/scan_chains.rpt]
set release_lengths {}
set report [open $::env(RELEASE_SCAN_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    lappend release_lengths $length
  }
}
close $report
set added [expr {[tcl::mathop::+ {*}$lengths] - [tcl::mathop::+ {*}$release_lengths]}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$added != [llength $new_registers] || $spread > [llength $new_registers]} {
  error "eco: chains of $lengths after $release_lengths: $added flip-flops added, spread $spread"
}
puts "eco: chains of $lengths flip-flops, $added more than release 1.0's $release_lengths"

# Record what changed, for the run record and the frozen check's exceptions
set record [open $reports/patch.changes w]
foreach inst $new_cells {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
  puts $record "removed [join $item]"
}
foreach name $changed {
  puts $record "rerouted $name"
}
close $record
puts "eco: [llength $new_cells] cells added ([llength $new_registers] registers), [llength $removed] swept, [llength $changed] nets rerouted"

source $::env(FLOW_DIR)/common/save.tcl
