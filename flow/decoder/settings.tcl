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
set place_density 0.70
