# Partition floorplan

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/decoder/settings.tcl

# Add up the cell area as it will be after scan insertion
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Size a square core for the target utilization, on whole rows and sites
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set core_side [expr {sqrt($cell_area / $core_utilization)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2 after scan, core %.2f x %.2f um at %.0f%%" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_DIR)/common/tracks.tcl
set_routing_layers -signal $signal_layers

# Put the clock pin in the middle of the south edge, where the chip's clock trunk ends
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Put each port group on its edge
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[$bterm getName] eq $clock_port ? [continue] : [$bterm getName]}}]]
foreach {edge pattern} $pin_edges {
  set names [lsearch -all -inline -regexp $ports $pattern]
  puts "floorplan: [llength $names] ports on the $edge edge"
  set_io_pin_constraint -pin_names $names -region $edge:*
  set ports [lsearch -all -inline -not -regexp $ports $pattern]
}
if {[llength $ports] > 0} {
  error "floorplan: ports without an edge: $ports"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source $::env(FLOW_DIR)/common/save.tcl
