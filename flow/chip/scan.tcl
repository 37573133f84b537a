# Chip scan flip-flops

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/chip/settings.tcl

# Swap the flip-flops before the power grid, which the swap would break on this kit
set block [ord::get_db_block]
lassign [split $scan_enable /] pad pin
scan_swap [[[$block findInst $pad] findITerm $pin] getNet]

source $::env(FLOW_DIR)/common/save.tcl
