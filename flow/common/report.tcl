# Report a stage

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set stage $::env(STAGE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Time with the derates of open.tcl, ideal clocks before the tree but for forwarded ones
if {[info exists forwarded_clocks]} {
  set_propagated_clock [get_clocks $forwarded_clocks]
}
if {![info exists report_wires]} {
  set report_wires placement
}
if {$report_wires ne "extracted"} {
  estimate_parasitics -$report_wires
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
report_checks -unconstrained -path_delay max -group_path_count 5 > /dev/null
check_setup -verbose > $reports/$stage.check_setup.rpt
tee -variable slack_text {report_worst_slack -max -digits 3}
regexp {worst slack max (\S+)} $slack_text -> setup_wns
tee -variable slack_text {report_worst_slack -min -digits 3}
regexp {worst slack min (\S+)} $slack_text -> hold_wns
tee -variable slack_text {report_tns -digits 3}
regexp {tns max (\S+)} $slack_text -> setup_tns

# Count cells, area and utilization of the core
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Estimate congestion with a global route that may overflow, unless the stage has routed
if {![info exists route_log]} {
  set_global_routing_layer_adjustment Metal2-Metal5 0.3
  set_routing_layers -signal Metal2-Metal5
  tee -variable route_log {
    global_route -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt -verbose
  }
}
set route_file [open $reports/$stage.global_route.rpt w]
puts $route_file $route_log
close $route_file
set overflow unknown
foreach line [split $route_log \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total_overflow]} {
    set overflow $total_overflow
  }
}

# Clock latency and skew behind the tree, each corner apart
if {$::clock_tree_built} {
  tee -variable latency_text {report_clock_latency -digits 3}
  tee -variable skew_text {report_clock_skew -digits 3}
  set clock_file [open $reports/$stage.clocks.rpt w]
  puts $clock_file $latency_text
  puts $clock_file $skew_text
  close $clock_file
}

set metrics [open $::env(RESULTS_DIR)/$stage.metrics w]
puts $metrics [format "setup_wns_ns %.3f" $setup_wns]
puts $metrics [format "setup_tns_ns %.3f" $setup_tns]
puts $metrics [format "hold_wns_ns %.3f" $hold_wns]
puts $metrics "overflow $overflow"
if {[info exists drc_count]} {
  puts $metrics "drc $drc_count"
}
puts $metrics "cells $cell_count"
puts $metrics [format "cell_area_um2 %.0f" $cell_area]
puts $metrics [format "macro_area_um2 %.0f" $macro_area]
puts $metrics [format "core_area_um2 %.0f" $core_area]
puts $metrics [format "utilization_pct %.1f" $utilization]
close $metrics
puts [format "report: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, overflow %s, %d cells, %.1f%% utilization" \
  $setup_wns $setup_tns $hold_wns $overflow $cell_count $utilization]
