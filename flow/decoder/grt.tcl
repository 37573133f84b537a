# Partition global route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/decoder/settings.tcl
source $::env(FLOW_DIR)/common/route_setup.tcl
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Route on the gcell grid, then repair on the routed wires
global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose}

# Protect gates on long wires with diodes
repair_antennas $antenna_cell
check_placement -verbose
global_connect
check_antennas -report_file $reports/grt.antenna.rpt

source $::env(FLOW_DIR)/common/save.tcl
set report_wires global_routing
source $::env(FLOW_DIR)/common/report.tcl
