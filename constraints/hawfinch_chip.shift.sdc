# Hawfinch chip, test mode (scan shift and capture)

source /opt/signoff/sdc.tcl

# Clocks
# In test mode every domain takes the core_clk pad through the mux at its root
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_generated_clock -name host_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports host_clk_out]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Leave scan_en free so that both shift and capture paths are timed, across every former clock domain
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board loads and drivers
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Scan chains
set_input_delay -clock core_clk -max 10.0 [get_ports {rc_data[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {rc_data[*]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {host_data[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {host_data[*]}]

# Other tester pins
set tester_inputs [get_ports {scan_en rc_erasure rc_valid rc_block_start host_ready spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set tester_outputs [get_ports {host_valid host_last spi_miso irq}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# Reset
# The reset synchronizers are bypassed in test mode, so rst_n reaches the flops' reset pins directly and is timed as a tester input
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]
