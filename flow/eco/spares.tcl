# Metal-only ECO on the routed chip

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
set units [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer

# Record the start: each cell's master and place, and each net's pins
set pins_before [pin_sets]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set base_wiring_faults [check_wiring]
global_route -start_incremental
set new_nets {}

# Lift every don't-touch while pins move, and set it again before routing
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}

# Move each changed metal bit's read net to the other tie cell
foreach entry $eco_metal {
  lassign $entry from to read_net open_net
  foreach iterm [[find_inst [db_name $from]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set from_iterm $iterm
    }
  }
  foreach iterm [[find_inst [db_name $to]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set to_iterm $iterm
    }
  }
  set net [find_net $read_net]
  if {[$from_iterm getNet] ne $net} {
    error "eco: $from does not drive $read_net"
  }
  $from_iterm disconnect
  $to_iterm disconnect
  $to_iterm connect $net
  if {$open_net ne ""} {
    $from_iterm connect [find_net $open_net]
  }
  puts "eco: metal bit: $read_net moves from [plain $from] to [plain $to]"
}

# Take each spare: its inputs leave the group's tie nets, and it gets the name of the logic it stands for
proc take_spare {spare name master pins} {
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $spare is [[$inst getMaster] getName], the patch expects $master"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $pin]} {
      error "eco: the patch leaves $spare/$pin unconnected"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [eco_net [dict get $pins $pin]]
  }
  $inst rename $name
  return $inst
}

foreach name $eco_clock_nets {
  [eco_net [list new $name]] setSigType CLOCK
}
set taken {}
foreach entry $eco_cells {
  lassign $entry name master pins spare
  lappend taken [take_spare $spare $name $master $pins] $spare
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

# Put each register into a chain just ahead of a register on its own clock root: the nearest one within reach,
# of the shortest chain, so that the chains stay balanced
proc chain_anchor {inst reach} {
  global chain_of chain_lengths
  set root [clock_root [$inst findITerm CLK]]
  lassign [instance_center $inst] x y
  set best ""
  foreach other [[ord::get_db_block] getInsts] {
    if {![dict exists $chain_of [$other getName]]} {
      continue
    }
    lassign [instance_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance > $reach || [clock_root [$other findITerm CLK]] ne $root} {
      continue
    }
    set rank [list [lindex $chain_lengths [dict get $chain_of [$other getName]]] $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
        ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
      set best [list {*}$rank $other]
    }
  }
  if {$best eq ""} {
    error "eco: no chained register on the clock root of [$inst getName] within reach"
  }
  return [lindex $best 2]
}

set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master neighbour_name pins spare
  set chain_pins [dict remove $pins SCD]
  dict set chain_pins SCD [list net [[[[find_inst $spare] findITerm SCD] getNet] getName]]
  set inst [take_spare $spare [db_name $name] $master $chain_pins]
  lappend taken $inst $spare
  set anchor [chain_anchor $inst [expr {round($eco_spare_chain_reach * $units)}]]
  set chain [dict get $chain_of [$anchor getName]]
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  set chain_net [[$anchor findITerm SCD] getNet]
  [$anchor findITerm SCD] disconnect
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  [$anchor findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "eco: register $name on $spare, clock [[[$inst findITerm CLK] getNet] getName], in chain $chain ahead of\
    [plain [$anchor getName]]"
  lappend new_registers $inst
}

# Move the changed inputs to their new logic; the gates that then drive nothing stay where they are
foreach entry $eco_reconnect {
  lassign $entry name pin old source
  set iterm [[find_inst $name] findITerm $pin]
  set was [$iterm getNet]
  if {[plain [$was getName]] ne $old} {
    error "eco: $name/$pin is on [$was getName], the patch expects $old"
  }
  $iterm disconnect
  $iterm connect [eco_net $source]
  puts "eco: $name/$pin moved from $old to [[$iterm getNet] getName]"
}

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach name $held_nets {
  if {[$block findNet $name] ne "NULL"} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# Block Metal2 over the part of each SRAM pin that the macro's abstract leaves out, a square of the pin's
# width behind its port, so that no new wire runs beside it closer than the spacing rule. The router reads a
# blockage as another net's metal, so where a routed wire of the pin's own net (its access, which the base
# release's full rule check passed) comes within the spacing of the square, the blockage starts that far
# deeper, and a square with no depth left is counted as open.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set spacing [$metal2 getSpacing]
set min_width [$metal2 getMinWidth]

# A box in the pin's own frame: across the edge, then depth into the macro from the port's inner end
proc edge_frame {box side edge} {
  lassign $box x1 y1 x2 y2
  switch $side {
    bottom { return [list $x1 $x2 [expr {$y1 - $edge}] [expr {$y2 - $edge}]] }
    top { return [list $x1 $x2 [expr {$edge - $y2}] [expr {$edge - $y1}]] }
    left { return [list $y1 $y2 [expr {$x1 - $edge}] [expr {$x2 - $edge}]] }
    right { return [list $y1 $y2 [expr {$edge - $x2}] [expr {$edge - $x1}]] }
  }
}

proc edge_box {frame side edge} {
  lassign $frame across1 across2 depth1 depth2
  switch $side {
    bottom { return [list $across1 [expr {$edge + $depth1}] $across2 [expr {$edge + $depth2}]] }
    top { return [list $across1 [expr {$edge - $depth2}] $across2 [expr {$edge - $depth1}]] }
    left { return [list [expr {$edge + $depth1}] $across1 [expr {$edge + $depth2}] $across2] }
    right { return [list [expr {$edge - $depth2}] $across1 [expr {$edge - $depth1}] $across2] }
  }
}

set blocked 0
set shortened 0
set open_squares 0
set walker [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $eco_sram_masters [$master getName]]} {
    continue
  }
  set outline [$inst getBBox]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set own {}
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      $walker begin [$net getWire]
      while {[$walker next $wire_shape]} {
        if {[$wire_shape getTechLayer] eq $metal2} {
          lappend own [list [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $metal2} {
          continue
        }
        set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $box
        set port [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box yMin] == [$outline yMin]} {
          lassign [list bottom [$outline yMin]] side edge
        } elseif {[$box yMax] == [$outline yMax]} {
          lassign [list top [$outline yMax]] side edge
        } elseif {[$box xMin] == [$outline xMin]} {
          lassign [list left [$outline xMin]] side edge
        } elseif {[$box xMax] == [$outline xMax]} {
          lassign [list right [$outline xMax]] side edge
        } else {
          continue
        }
        lassign [edge_frame $port $side $edge] across1 across2 - port_depth
        set start $port_depth
        set end [expr {2 * $port_depth}]
        foreach wire $own {
          lassign [edge_frame $wire $side $edge] wire1 wire2 wire_depth1 wire_depth2
          if {$wire1 < $across2 + $spacing && $wire2 > $across1 - $spacing && $wire_depth1 < $end + $spacing} {
            set start [expr {max($start, $wire_depth2 + $spacing)}]
          }
        }
        if {$start >= $end} {
          incr open_squares
          continue
        }
        if {$start > $port_depth} {
          incr shortened
        }
        # A blockage thinner than the layer's width is dropped when the database is written out again, so a
        # shortened one reaches on into the macro's own obstruction
        set end [expr {max($end, $start + $min_width)}]
        odb::dbObstruction_create $block $metal2 {*}[edge_box [list $across1 $across2 $start $end] $side $edge]
        incr blocked
      }
    }
  }
}
puts "eco: $blocked Metal2 blockages over the SRAM pins' hidden metal, $shortened of them shortened beside their own\
  net's routed wire, $open_squares squares left open"

# Free the wires of every net whose pins changed, but for those that only gain pins
set changed {}
set grown {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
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
global_route -end_incremental

# Route the changed nets. Where the router moves another net to make way, route again and put the moved nets'
# own wires back, which stands if the rule check stays clean; otherwise route again with the moved nets among
# those that give way last, and list any net that it still moves.
set changed_sorted [lsort $changed]
set watched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [lsearch -exact -sorted $changed_sorted [$net getName]] < 0} {
    lappend watched [$net getName]
  }
}
set prints_before [wire_prints $watched]

# Antennas are cured with metal bridges alone, since a diode would be a new cell
proc route_changed {report {first {}}} {
  global bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1 \
    -bridge_antennas {*}[expr {[llength $first] ? [list -first_nets $first] : {}}]
}

begin_trial
route_changed $reports/route.drc.rpt
set moved [moved_nets $watched $prints_before]
puts "eco: route round 1, [llength $moved] other nets moved, [drc_markers $reports/route.drc.rpt] markers"
if {[llength $moved] > 0} {
  end_trial -undo
  # Keep a copy of each moved net's wire, detached from any net so that the router does not see it
  set saved {}
  foreach name $moved {
    set holder [odb::dbNet_create $block eco_hold_[expr {[llength $saved] / 3}]]
    set copy [odb::dbWire_create $holder]
    $copy append [[$block findNet $name] getWire]
    $copy detach
    lappend saved $name $copy $holder
  }
  begin_trial
  route_changed $reports/route.drc.rpt
  foreach {name copy holder} $saved {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    odb::dbNet_destroy $holder
  }
  detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_put_back.drc.rpt
  set moved [moved_nets $watched $prints_before]
  set markers [drc_markers $reports/route_put_back.drc.rpt]
  puts "eco: route round 2 with the moved nets' wires put back, [llength $moved] other nets moved, $markers markers"
  if {[llength $moved] > 0 || $markers > 0} {
    end_trial -undo
    set keep_first {}
    for {set round 3} {$round <= $eco_route_rounds + 2} {incr round} {
      lappend keep_first {*}$moved
      begin_trial
      route_changed $reports/route.drc.rpt $keep_first
      set moved [moved_nets $watched $prints_before]
      puts "eco: route round $round, [llength $keep_first] nets first, [llength $moved] other nets moved,\
        [drc_markers $reports/route.drc.rpt] markers"
      if {[llength $moved] == 0 || $round == $eco_route_rounds + 2} {
        end_trial -keep
        break
      }
      end_trial -undo
    }
  } else {
    end_trial -keep
  }
} else {
  end_trial -keep
}
puts "eco: the router moved [llength $moved] nets that the patch does not touch: [lmap name $moved {plain $name}]"
set markers [drc_markers $reports/route.drc.rpt]
puts "eco: [llength $changed] nets routed again, $markers markers left"
set wiring_faults [check_wiring]
if {$wiring_faults > $base_wiring_faults || $markers > 0} {
  error "eco: $wiring_faults wiring faults ($base_wiring_faults in the base release) and $markers markers after routing"
}

# A diode would be a new cell, so an antenna violation stops the stage
check_antennas -report_file $reports/route.antenna.rpt
if {[file size $reports/route.antenna.rpt] > 0} {
  error "eco: antenna violations on the new wires, see $reports/route.antenna.rpt"
}

# Hold the result to the base layers: the same cells, masters and places, the taken spares renamed
set renamed {}
foreach {inst spare} $taken {
  dict set renamed [$inst getName] $spare
}
set faults 0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
  if {![dict exists $cells_before $start]} {
    puts "eco: FAIL $name was added"
    incr faults
    continue
  }
  if {[dict get $cells_before $start] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: FAIL $name moved or changed its master"
    incr faults
  }
  incr count
}
if {$count != [dict size $cells_before]} {
  puts "eco: FAIL [expr {[dict size $cells_before] - $count}] cells were removed"
  incr faults
}
if {$faults > 0} {
  error "eco: the patch changed the base layers"
}
puts "eco: $count cells, each with its master and place of the base release; [expr {[llength $taken] / 2}] spares\
  taken"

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

# Record the spares taken and the nets routed again, for the run record and the frozen check's exceptions
set record [open $reports/patch.changes w]
foreach {inst spare} $taken {
  set box [$inst getBBox]
  puts $record [format "taken %s %s %s %.2f %.2f" $spare [plain [$inst getName]] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}
foreach name $changed {
  puts $record "net [plain $name]"
}
foreach name $moved {
  puts $record "moved [plain $name]"
}
close $record

source $::env(FLOW_DIR)/common/save.tcl
