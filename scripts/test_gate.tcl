# Placement gate on a saved stage

source $::env(FLOW_DIR)/common/open.tcl
file mkdir $::env(RESULTS_DIR)/reports
source $::env(FLOW_DIR)/common/gate.tcl
