# Chip settings

# Die and pad ring
# The die and core are those that the die-size script gives at the RTL freeze for 52% utilization.
set die_size 3280.0
set io_offset 140.0
set core_size 2570.40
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
set channel_min 80.0
set macro_halo 5.0
set partition_halo 5.0
set channel_density 20.0
set partition_band 25.0
set partition_band_density 50.0
set metal_bits 8
set trunk_gap 60.0

# Power grid
# The ring's lines are wider than 5 um, so the kit's recommended rule TM2.bR keeps them 5 um apart on TopMetal2
set ring_width 9.0
set ring_spacing 5.0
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
set reset_port rst_n
set scan_enable_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
                       sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
set scan_outputs {host_data[0] host_data[1] host_data[2] host_data[3]}
set tester_hold_ports {rc_erasure rc_valid rc_block_start host_ready spi_cs_n spi_mosi rst_n}
# Delay cells of the tester input chains, shortest first; the last cell of a chain is the shortest that meets the margin
set tester_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set tester_hold_max_cells 10
set tester_hold_extra 0.25
set scan_strips 5
set scan_sync_patterns {*sync*stage1* *reset*stage1*}
set scan_balance 2

# Clock trunk from the core clock pad to the die centre
set clock_pad u_pad_core_clk/p2c
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 400.0
set clock_trunk_start 15.0

# Placement
set place_density 0.55
set forwarded_clocks {host_clk host_clk_out}
set forwarded_outputs {host_data[*] host_valid host_last}
set host_clock_mux u_core/u_host_clock_mux/u_cell
set host_output_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
set test_clock_muxes {u_core/u_rc_clock_mux/u_cell rc_clk u_core/u_host_clock_mux/u_cell host_clk
                      u_core/u_spi_clock_mux/u_cell spi_sclk}
set test_clock_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set station_reach 30.0
set station_instances {u_core/u_buf*_station*}

# Tie cells
# One tie cell holds the tied SRAM pins of one macro side and value, up to the Liberty fanout limit, that lie
# within the span along the edge. The span keeps a tie net's wire under the antenna limit of its weakest pin.
set tie_fanout 8
set tie_span 40.0
# The 256x16 macro keeps one tie cell a pin. Shared tie nets ran along its pin edge with short Metal2 jogs
# between its pins, and sign-off's deck found two Metal2 space or notch markers (M2.b) there against the kit's
# layout of the pins, which the router's abstract of the macro does not show. One cell a pin leaves no wire
# along the edge.
set tie_single_masters {RM_IHPSG13_2P_256x16_c2_bm_bist}

# Clock trees and repair
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_fanout 8
set clock_leaf_diameter 150
set clock_max_skew 0.3
set clock_layers Metal4-Metal5
set partition_feed_buffer sg13g2_buf_16
set partition_feed_delay sg13g2_dlygate4sd1_1
set partition_tolerance 0.05
set partition_offset -0.08
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_reach 150.0
set sram_clock_margin 10.0
set hold_margin 0.05
set sram_hold_margin 0.1
set clock_hold_uncertainty 0.05

# Routing
set route_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_padding 2

# Routed test-mode hold: endpoints under their floor get delay cells until it is met
set eco_hold_floor 0.05
# Masters of the tester chains' cells, longest delay first, that the ECO stage may shorten them to
set tester_trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set eco_hold_max_cells 4
set eco_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set overflow_rounds 3

# Spare cells
# Each group holds these cells and the tie cells that hold all their inputs low
set spare_prefix spare_
set spare_group {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1 1
  sg13g2_buf_4 1
  sg13g2_a22oi_1 3
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_nand2_1 3
  sg13g2_nor2_1 1
  sg13g2_inv_2 3
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_rows 2
set spare_pitch 325.0
set spare_offset {162.5 162.5}
set spare_shift 162.5
set spare_spacing 162.5
set spare_groups 43
set spare_reach 350.0
set spare_reach_blocked 650.0

# ECO 1's cells by kind, and the spare cells that build a kind the group lacks
set spare_eco_block u_core/u_registers
set spare_eco_reach 200.0
set spare_eco_cells {
  sg13g2_a22oi_1 7 sg13g2_inv_1 4 sg13g2_nand2_1 3 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_nand3_1 1
  sg13g2_nand4_1 1 sg13g2_nor2_1 1 sg13g2_nor2b_1 1 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 4 sg13g2_buf_4 3
  sg13g2_inv_2 1
}
set spare_recipes {
  sg13g2_inv_1   {sg13g2_inv_2}
  sg13g2_nand3_1 {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_inv_2}
  sg13g2_nand4_1 {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2}
  sg13g2_nor2b_1 {sg13g2_nor2_1 sg13g2_inv_2}
}
