# Chip views for the board and package

# Time this corner alone on its own extraction, clocks propagated through the built tree
set ::clock_tree_built 1

# Write the arcs underated, since the board's timing derates them itself
set ::timing_derate 0
source $::env(FLOW_DIR)/common/open.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "views: $::env(DESIGN_NAME)_$corner.lib from $::env(VIEW_SPEF)"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "views: $::env(DESIGN_NAME).lef"
}
