# Partition scan flip-flops

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# Swap the flip-flops before the power grid, which the swap would break on this kit
set block [ord::get_db_block]
scan_swap [[$block findBTerm scan_en] getNet]

source $::env(FLOW_DIR)/common/save.tcl
