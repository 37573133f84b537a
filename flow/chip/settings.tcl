# Chip settings

# Die and pad ring
set die_size 3150.0
set io_offset 140.0
set core_min_size 2450.0
set signal_layers Metal1-Metal5
set port_layer Metal5

# Pads in the order of each side: west and east run south to north, north and south west to east.
# Supply entries name a kind; the netlist's supply pads of that kind on that side fill them in turn.
set pad_order {
  west  {iovss vss rc_data[0] rc_data[1] rc_data[2] rc_data[3] vdd iovdd rc_erasure rc_clk rc_valid
         rc_block_start iovdd vdd rc_data[4] rc_data[5] rc_data[6] rc_data[7] vss iovss}
  north {vss iovss spi_sclk spi_cs_n spi_mosi spi_miso irq iovdd vdd vss host_data[15] host_data[14]
         host_data[13] host_data[12] iovdd vdd host_last host_valid host_ready host_clk}
  east  {vss iovss vdd host_data[0] host_data[1] host_data[2] host_data[3] iovdd host_data[4]
         host_data[5] host_data[6] host_data[7] vdd host_data[8] host_data[9] host_data[10]
         host_data[11] iovss vss host_clk_out}
  south {core_clk vss vdd iovdd iovss rst_n scan_en test_mode iovdd iovss iovdd iovss iovdd iovss
         iovdd iovss iovdd iovss vdd vss}
}
set supply_kinds {vdd vss iovdd iovss}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set bond_pad_offset {5.0 -70.0}

# Macro ring: rows list their macros west to east, columns south to north, each with its orientation
set north_row    {R0 {u_core/u_buf0_bank0/u_macro u_core/u_buf0_bank1/u_macro u_core/u_buf0_bank2/u_macro}}
set south_row    {MX {u_core/u_buf1_bank0/u_macro u_core/u_buf1_bank1/u_macro u_core/u_buf1_bank2/u_macro}}
set east_column  {R270 {u_core/u_buf1_bank3/u_macro u_core/u_buf0_bank3/u_macro}}
set west_column  {R90 {u_core/u_bis/u_macro u_core/u_flags/u_macro}}
set partition u_core/u_decoder
set channel 100.0
set channel_min 80.0
set macro_halo 5.0
set partition_halo 5.0
set channel_density 20.0

# Power grid
set ring_width 10.0
set ring_spacing 3.0
set ring_core_offset 4.0
set rail_width 0.44
set strap_width 4.0
set strap_pitch 150.0
set strap_offset 40.0
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set rotated_strap_width 2.2
set rotated_strap_pitch 40.0

# Scan
set scan_chain_count 4
# Chains enter on the read-channel data pads and end on the A1 pins of the scan-out multiplexers
set scan_inputs {u_pad_rc_data_0/p2c u_pad_rc_data_1/p2c u_pad_rc_data_2/p2c u_pad_rc_data_3/p2c}
set scan_ends {u_core/g_scan_out[0].u_scan_mux/A1 u_core/g_scan_out[1].u_scan_mux/A1
               u_core/g_scan_out[2].u_scan_mux/A1 u_core/g_scan_out[3].u_scan_mux/A1}
set scan_enable u_pad_scan_en/p2c
set scan_outputs {host_data[0] host_data[1] host_data[2] host_data[3]}
set scan_strips 5
set scan_sync_patterns {*sync*stage1* *reset*stage1*}
set scan_balance 2

# Clock trunk from the core clock pad to the die centre
set clock_pad u_pad_core_clk/p2c
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 400.0

# Placement
set place_density 0.55
set forwarded_clocks {host_clk host_clk_out}
set station_reach 30.0
