# Partition ECO on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/decoder/settings.tcl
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
check_antennas -report_file $reports/eco.antenna.rpt

source $::env(FLOW_DIR)/common/save.tcl
