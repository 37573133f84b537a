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
# wires in that mode and puts one delay cell in front of each endpoint under the floor, then routes only the nets
# whose pins changed. The functional setup slack of those paths is checked by the final stage and sign-off.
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
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
report_worst_slack -min -digits 3

set misses [find_timing_paths -path_delay min -slack_max $eco_hold_floor -group_path_count 20 -endpoint_path_count 1]

# Hold the tester inputs' paths to a wider floor
# Before the extraction took the kit's via resistance, sign-off read host_ready to its sample register 0.045 ns
# worse than this stage did (int-1). Since then this stage reads these paths 0.03 to 0.04 ns worse than
# sign-off, because its extraction loads the port-to-pad nets, which sign-off's does not.
set seen [lmap path_end $misses {get_full_name [$path_end pin]}]
foreach path_end [find_timing_paths -from [get_ports $tester_hold_ports] -path_delay min -slack_max $eco_tester_floor \
                    -group_path_count 20 -endpoint_path_count 1] {
  if {[get_full_name [$path_end pin]] ni $seen} {
    lappend misses $path_end
    lappend seen [get_full_name [$path_end pin]]
  }
}

set index 0
foreach path_end $misses {
  set pin [get_full_name [$path_end pin]]
  puts "eco: [format %.3f [expr {[$path_end slack] * 1e9}]] ns of test-mode hold at $pin"
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_$index
  incr index
}

if {$index > 0} {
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

  # Free the wires of every net whose pins changed
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_hold.drc.rpt -verbose 1
  puts "eco: $index delay cells added, $changed nets routed again, [drc_markers $reports/eco_hold.drc.rpt] markers left"
} else {
  puts "eco: no test-mode hold miss on the routed wires"
}

check_antennas -report_file $reports/eco.antenna.rpt

source $::env(FLOW_DIR)/common/save.tcl
