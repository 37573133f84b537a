# Functional ECO on the routed chip

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
source $::env(FLOW_DIR)/common/route_setup.tcl
source $::env(FLOW_DIR)/common/drc_count.tcl
source $::env(FLOW_DIR)/eco/common.tcl
source $::env(ECO_PATCH)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer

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

set new_cells {}
foreach name $eco_clock_nets {
  [eco_net [list new $name]] setSigType CLOCK
}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  dict for {pin source} $pins {
    [$inst findITerm $pin] connect [eco_net $source]
  }
  lappend new_cells $inst
}

# Chains as the base release stitched them
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/eco/chains.tcl
set chain_of {}
set chain_lengths {}
foreach chain [traced_chains] {
  lassign $chain length members
  foreach member $members {
    dict set chain_of $member [llength $chain_lengths]
  }
  lappend chain_lengths $length
}

# Each register goes into a chain just ahead of a register on the same clock as the register one bit below it:
# the nearest such register, within reach, of the shortest chain, so that the chains stay balanced
proc chain_anchor {neighbour reach} {
  global chain_of chain_lengths
  set root [clock_root [$neighbour findITerm CLK]]
  lassign [instance_center $neighbour] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $chain_of [$inst getName]]} {
      continue
    }
    lassign [instance_center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance > $reach || [clock_root [$inst findITerm CLK]] ne $root} {
      continue
    }
    set rank [list [lindex $chain_lengths [dict get $chain_of [$inst getName]]] $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
        ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
      set best [list {*}$rank $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no chained register on the clock of [$neighbour getName] within reach"
  }
  return [lindex $best 2]
}

set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master neighbour_name pins
  set neighbour [find_inst $neighbour_name]
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  dict for {pin source} $pins {
    [$inst findITerm $pin] connect [eco_net $source]
  }
  set anchor [chain_anchor $neighbour [expr {round($eco_chain_reach * $units)}]]
  set chain [dict get $chain_of [$anchor getName]]
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  set chain_net [[$anchor findITerm SCD] getNet]
  [$anchor findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  [$anchor findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "eco: register $name on clock [[[$inst findITerm CLK] getNet] getName], in chain $chain ahead of\
    [plain [$anchor getName]]"
  lappend new_cells $inst
  lappend new_registers $inst
}

# Move the changed inputs to their new logic
set loose {}
foreach entry $eco_reconnect {
  lassign $entry name pin old source
  set iterm [[find_inst $name] findITerm $pin]
  set was [$iterm getNet]
  if {[plain [$was getName]] ne $old} {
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
proc placed_center {inst placed {skip {POWER GROUND CLOCK}}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in $skip} {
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
set waiting [lmap inst $new_cells {expr {[$inst getPlacementStatus] eq "PLACED" ? [continue] : $inst}}]
for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
  set later {}
  set starts {}
  foreach inst $waiting {
    set center [placed_center $inst $placed]
    if {$center eq ""} {
      # A clock branch connects to clock nets alone
      set center [placed_center $inst $placed {POWER GROUND}]
    }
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

set changed_sorted [lsort $changed]
set watched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [lsearch -exact -sorted $changed_sorted [$net getName]] < 0} {
    lappend watched [$net getName]
  }
}
set prints_before [wire_prints $watched]

# Route the changed nets. Where the router moves another net to make way, take the route back and route again
# with the moved nets among those that give way last, and list any net that it still moves.
set keep_first {}
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  begin_trial
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route.drc.rpt -verbose 1 {*}[expr {[llength $keep_first] ? [list -first_nets $keep_first] : {}}]
  set moved [moved_nets $watched $prints_before]
  set markers [drc_markers $reports/route.drc.rpt]
  puts "eco: route round $round, [llength $keep_first] nets first, [llength $moved] other nets moved, $markers markers"
  if {[llength $moved] == 0 || $round == $eco_route_rounds} {
    end_trial -keep
    break
  }
  end_trial -undo
  lappend keep_first {*}$moved
}
puts "eco: the router moved [llength $moved] nets that the patch does not touch: [lmap name $moved {plain $name}]"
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
puts "eco: chains of $lengths flip-flops, $added more than the base release's $release_lengths"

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
foreach name $moved {
  puts $record "moved [plain $name]"
}
close $record
puts "eco: [llength $new_cells] cells added ([llength $new_registers] registers), [llength $removed] swept, [llength $changed] nets rerouted"

source $::env(FLOW_DIR)/common/save.tcl
