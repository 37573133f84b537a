# Chip power grid

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/chip/settings.tcl
set block [ord::get_db_block]

# Join cells, macros and pads to their supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring fed by the pads, Metal1 rails, TopMetal1 and TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# North and south macros: Metal5 straps across their upright Metal4 pins
set srams {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
define_pdn_grid -macro -name row_macros -cells $srams -orient {R0 MX} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid row_macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 10
add_pdn_connect -grid row_macros -layers {Metal4 Metal5}
add_pdn_connect -grid row_macros -layers {Metal5 TopMetal1}

# Turned macros: their Metal4 pins lie along Metal5, so TopMetal1 straps reach them by stacked vias
define_pdn_grid -macro -name column_macros -cells $srams -orient {R90 R270} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid column_macros -layer TopMetal1 -width $rotated_strap_width -pitch $rotated_strap_pitch -offset 10
add_pdn_connect -grid column_macros -layers {Metal4 TopMetal1}
add_pdn_connect -grid column_macros -layers {TopMetal1 TopMetal2}

# Partition: its TopMetal1 pins join the TopMetal2 straps
set partition_master [[[$block findInst $partition] getMaster] getName]
define_pdn_grid -macro -name partition -cells $partition_master -voltage_domains CORE -halo $partition_halo
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

source $::env(FLOW_DIR)/common/save.tcl
