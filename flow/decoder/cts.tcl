# Partition clock tree

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/decoder/settings.tcl

# Build the tree from core_clk, no more leaves on a buffer than Liberty's fanout limit
estimate_parasitics -placement
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_leaf_diameter \
  {*}[clock_tree_options $clock_max_skew]

# Read the constraints again behind the tree, so that port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl
