# Partition settings

# Floorplan
set core_utilization 0.60
set core_margin 7.5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set signal_layers Metal1-Metal5

# Port groups by edge, each facing the core unit that it talks to, as regular expressions on port names
set pin_edges {
  top    {^rd_}
  left   {^(flag_|scan_in)}
  right  {^(fix_|scan_out)}
  bottom {^(cw_|pass_|rst_n|scan_en)}
}
set clock_port core_clk

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# Scan
set scan_chain_count 4
set scan_strips 7
set scan_balance 2
set scan_sync_patterns {*sync*stage1* *reset*stage1*}

# Placement
set place_density 0.65
set port_buffer sg13g2_buf_4
set case_ports {scan_en}

# Clock tree and repair
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_fanout 8
set clock_leaf_diameter 150
set clock_max_skew 0.15
set clock_layers Metal4-Metal5
set hold_margin 0.05

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_padding 2

# Spare cells
# Each group holds these cells and the tie cells that hold all their inputs low
set spare_prefix spare_
set spare_group {
  sg13g2_sdfrbpq_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 2
  sg13g2_buf_4 1
  sg13g2_a22oi_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 1
  sg13g2_inv_2 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_rows 2
set spare_pitch 200.0
set spare_offset {100.0 100.0}
set spare_shift 100.0
set spare_spacing 100.0
set spare_groups 25

# The centre of each grid square lies a pitch from its four groups, so the limit stands above the pitch
set spare_reach 210.0
