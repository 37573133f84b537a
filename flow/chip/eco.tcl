# Chip ECO on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
source $::env(FLOW_DIR)/common/route_setup.tcl
source $::env(FLOW_DIR)/common/drc_count.tcl
source $::env(FLOW_DIR)/common/eco_drc.tcl
set reports $::env(RESULTS_DIR)/reports
lassign [split $signal_layers -] bottom_layer top_layer

# Move the cells under the router's last markers and route their nets again
set markers [read_markers $reports/route.drc.rpt]
puts "eco: [llength $markers] markers left by the router"
if {[llength $markers] > 0} {
  repair_markers $markers $eco_padding
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco.drc.rpt -verbose 1
} else {
  close [open $reports/eco.drc.rpt w]
}
puts "eco: [drc_markers $reports/eco.drc.rpt] markers left"

# Pad test-mode hold on the extracted wires
# The test-mode stage repairs on placement estimates, which left host_ready to its sample register 15 ps short
# of hold at the fast corner once routed. This stage reads the test-mode constraints, so it times the routed
# wires in that mode and puts delay cells in front of each endpoint under the floor until it is met, then routes
# only the nets whose pins changed. The functional setup slack of those paths is checked by the final stage and sign-off.
# The session holds the fast corner alone, so it reads the extraction with that corner's lower capacitance, as
# sign-off times it. On the nominal wires the flow read 3 ps of a hold miss that sign-off read as 15 ps.
source $::env(FLOW_DIR)/common/extract.tcl
extract_routed_wires $::env(RESULTS_DIR)/eco.spef
puts [exec python3 scripts/corner_spef.py --corner fast --input $::env(RESULTS_DIR)/eco.spef \
  --output $::env(RESULTS_DIR)/eco_fast.spef]
read_spef $::env(RESULTS_DIR)/eco_fast.spef
set block [ord::get_db_block]
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set db [ord::get_db]
report_worst_slack -min -digits 3

set misses [find_timing_paths -path_delay min -slack_max $eco_hold_floor -group_path_count 20 -endpoint_path_count 1]

# The tester inputs' paths take the same floor
# Before the extraction took the kit's via resistance, sign-off read host_ready to its sample register 0.045 ns
# worse than this stage did (int-1), and these paths had a floor of 0.1 ns. Since then this stage reads them
# 0.01 to 0.04 ns worse than sign-off, because its extraction loads the port-to-pad nets, which sign-off's does
# not, and that pessimism is their margin. Each delay cell costs these paths about three times its fast-corner
# delay in functional setup at the slow corner: on release 3.0's layout a third cell behind host_ready, for a
# floor of 0.05 ns, left its setup 0.067 ns short.

proc endpoint_hold_slack {pin} {
  return [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min] 0] slack]
}

# Read each endpoint again after every cell, and add cells until its floor is met
# Each cell starts as the shortest of the list and is lengthened only while the floor is unmet, so the last one
# costs the path's functional setup as little as it can.
# One cell left host_ready to its sample register 0.042 ns short of hold in sign-off on release 3.0's first
# layout, where the routed wires came 0.17 ns short of the floor.
set index 0
foreach path_end $misses {
  set pin [get_full_name [$path_end pin]]
  puts "eco: [format %.3f [expr {[$path_end slack] * 1e9}]] ns of test-mode hold at $pin"
  set added {}
  set slack [expr {[$path_end slack] * 1e9}]
  while {$slack < $eco_hold_floor && [llength $added] < $eco_hold_max_cells} {
    insert_buffer -buffer_cell [lindex $eco_hold_cells 0] -load_pins $pin -buffer_name eco_hold_$index \
      -net_name eco_hold_$index
    incr index
    set slack [endpoint_hold_slack $pin]

    # Lengthen the new cell while the floor is unmet
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set driver [get_full_name $driver]
    set cell [[ord::get_db_block] findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]]
    foreach master [lrange $eco_hold_cells 1 end] {
      if {$slack >= $eco_hold_floor} {
        break
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
      set slack [endpoint_hold_slack $pin]
    }
    lappend added [[$cell getMaster] getName]
  }
  puts "eco: $pin behind [llength $added] cells ($added), [format %.3f $slack] ns of test-mode hold"
}

# Shorten the tester inputs' chains where the routed wires leave more hold than the floor
# The shift stage sizes the chains on placement estimates, which differ from the routed wires by -0.15 to
# +0.30 ns, and every cell of hold beyond the floor costs the functional setup of the read channel and of
# host_ready about three times its delay. From the cell nearest the logic back to the pad, each chain cell
# takes the shortest master that keeps its input's worst test-mode hold at the floor.
proc port_hold_slack {port} {
  set worst 1e9
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 \
                      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
set shortened {}
foreach port $tester_hold_ports {
  set names [lmap inst [$block getInsts] {
    expr {[string match tester_hold_${port}_* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  set before [port_hold_slack $port]
  set short 0
  foreach name [lsort -dictionary -decreasing $names] {
    set inst [$block findInst $name]
    set kept [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    foreach master [lrange $tester_trim_cells [expr {[lsearch $tester_trim_cells $kept] + 1}] end] {
      $inst swapMaster [$db findMaster $master]
      if {[port_hold_slack $port] < $eco_hold_floor} {
        break
      }
      set kept $master
    }
    $inst swapMaster [$db findMaster $kept]
    $inst setDoNotTouch 1
    if {$kept ne [dict get $masters_before $name]} {
      lappend shortened $inst
      incr short
    }
  }
  if {$short > 0} {
    puts [format "eco: %s chain, %d cells shortened, test-mode hold %.3f ns to %.3f ns" $port $short $before \
      [port_hold_slack $port]]
  }
}

if {$index > 0 || [llength $shortened] > 0} {
  global_route -start_incremental

  # Legalize only the added cells, with every other cell held where it is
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

  # Free the wires of every net whose pins changed, or whose cells changed master
  set changed 0
  set remastered {}
  foreach inst $shortened {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set remastered [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || [dict exists $remastered $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_hold.drc.rpt -verbose 1
  puts "eco: $index delay cells added, [llength $shortened] shortened, $changed nets routed again,\
    [drc_markers $reports/eco_hold.drc.rpt] markers left"
} else {
  puts "eco: no test-mode hold miss on the routed wires, and no chain to shorten"
}

check_antennas -report_file $reports/eco.antenna.rpt

source $::env(FLOW_DIR)/common/save.tcl
