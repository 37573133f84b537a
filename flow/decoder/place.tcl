# Partition placement and scan chains

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/decoder/settings.tcl
set block [ord::get_db_block]

source $::env(FLOW_DIR)/common/spares.tcl

# Place once to learn where the flip-flops are
global_placement -timing_driven -density $place_density

# Stitch by location into bands from south to north, each band west to east
set flops [scan_flops]
set total [llength $flops]
set counts {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend counts [expr {($total + $chain) / $scan_chain_count}]
}
set chains {}
set lockup_count 0
set chain 0
foreach band [bands_by_height $flops $counts] {
  set order [move_off_end [serpentine $band $scan_strips] $scan_sync_patterns]
  set source [[$block findBTerm scan_in\[$chain\]] getNet]
  set sink [$block findBTerm scan_out\[$chain\]]
  set lockups_before $lockup_count
  set length [connect_chain $source $order $sink]
  lappend chains [list $length scan_in\[$chain\] scan_out\[$chain\] [expr {$lockup_count - $lockups_before}]]
  puts "scan: chain $chain has $length flip-flops"
  incr chain
}
write_chain_report $::env(RESULTS_DIR)/scan_chains.rpt $chains

# Place again with the chains, then repair and legalize
global_placement -incremental -timing_driven -density $place_density

# Buffer every port, so that no port meets logic directly
# Ports under case analysis are skipped by buffer_ports, so they get a buffer one by one.
buffer_ports
foreach name $case_ports {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$name -net_name port_$name
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/save.tcl
write_verilog $::env(RESULTS_DIR)/placed.v
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/gate.tcl
