# Chip global route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
source $::env(FLOW_DIR)/common/route_setup.tcl
source $::env(FLOW_DIR)/common/eco_drc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
source $::env(FLOW_DIR)/chip/repair_setup.tcl

# Put a diode beside each of the partition's inputs and beside each gate that it drives
# The partition's abstract states no antenna figures that the router can rely on, so its gates and drivers get their own.
proc add_diode {net x y name} {
  global block db antenna_cell
  set diode [odb::dbInst_create $block [$db findMaster $antenna_cell] $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
}
set partition_inst [$block findInst $partition]
set diodes 0
foreach iterm [$partition_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$iterm getBBox]
  if {[$iterm isInputSignal]} {
    add_diode $net [$box xMin] [$box yMin] partition_diode_[incr diodes]
  } else {
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        add_diode $net {*}[instance_center [$load getInst]] partition_diode_[incr diodes]
      }
    }
  }
}
puts "grt: $diodes diodes beside the partition's pins and the gates it drives"
global_connect
detailed_placement

# Route on the gcell grid, then repair on the routed wires
global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental

# Repair the nets behind test_mode too
# The SDC holds test_mode at a constant, which the repair reads as a net with no slew, while sign-off judges the
# slew of every net. An sg13g2_inv_1 spread test_mode's complement over the clock muxes and reset bypasses at
# 2.72 ns against the mux select's limit of 2.51 ns.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Take repair cells back out of the station fences, which the repair adds them to beside their drivers
# A buffer placed out along a bus would otherwise be pulled back into its driver's fence on legalization.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} {
      $group removeInst $inst
    }
  }
}

# Legalize the repaired cells
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}

# Give the cells in the gcells that still overflow room, then route those nets again
# Repair puts its hold buffers beside the SRAM pins, where the station registers already stand close.
proc route_overflow {log} {
  set overflow -1
  foreach line [split $log \n] {
    regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  return $overflow
}
for {set round 1} {[route_overflow $route_log] != 0 && $round <= $overflow_rounds} {incr round} {
  global_route -allow_congestion -congestion_report_file $reports/grt.overflow_$round.rpt
  repair_markers [read_markers $reports/grt.overflow_$round.rpt] $eco_padding
  tee -variable route_log {global_route -verbose}
  puts "grt: round $round of room for overflowing gcells leaves [route_overflow $route_log] tracks of overflow"
}

# Protect gates on long wires with diodes
repair_antennas $antenna_cell
check_placement -verbose
global_connect
check_antennas -report_file $reports/grt.antenna.rpt

source $::env(FLOW_DIR)/common/save.tcl
set report_wires global_routing
source $::env(FLOW_DIR)/common/report.tcl

# Report the worst slack into and out of the registers of each station fence, over both corners
set station_report [open $reports/grt.stations.rpt w]
foreach group [$block getGroups] {
  set cells [lmap inst [$group getInsts] {expr {[[$inst getMaster] isSequential] ? [sta::db_inst_to_sta $inst] : [continue]}}]
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach direction {-from -to} {
      foreach path [find_timing_paths $direction $cells -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend slacks $worst
  }
  set line [format "grt: %s, %d registers and clock gates, setup slack %.3f ns, hold slack %.3f ns" [$group getName] [llength $cells] {*}$slacks]
  puts $line
  puts $station_report $line
}
close $station_report
