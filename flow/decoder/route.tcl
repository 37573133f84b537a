# Partition detailed route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/decoder/settings.tcl
source $::env(FLOW_DIR)/common/route_setup.tcl
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Route signals on Metal1 to Metal5
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route.drc.rpt -verbose 1
check_antennas -report_file $reports/route.antenna.rpt

source $::env(FLOW_DIR)/common/save.tcl
