# Partition fill, extraction and final reports

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/decoder/settings.tcl
source $::env(FLOW_DIR)/common/drc_count.tcl
set reports $::env(RESULTS_DIR)/reports

# Fill the rows with plain fill cells; decap cells break the kit's Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
source $::env(FLOW_DIR)/common/save.tcl
write_verilog $::env(RESULTS_DIR)/final.v

# Check the wires once more
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/final.drc.rpt
set drc_count [drc_markers $reports/final.drc.rpt]
check_antennas -report_file $reports/final.antenna.rpt

# Extract the routed wires for timing and the hand-off
source $::env(FLOW_DIR)/common/extract.tcl
extract_routed_wires $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef

set report_wires extracted
set route_file [open $reports/grt.global_route.rpt]
set route_log [read $route_file]
close $route_file
source $::env(FLOW_DIR)/common/report.tcl
