# Hawfinch decoder partition, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Mode
# Hold scan off so that only functional paths are timed in this mode
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Boundary
# Every port is registered on both sides of the edge, so a port gets 3.0 ns of the period outside and a flop inside
set boundary_inputs [get_ports {rst_n pass_* rd_valid rd_first rd_pair[*] rd_beat[*] rd_data[*] flag_rd_word[*] flag_wr_ready fix_ready scan_in[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.0 $boundary_inputs
set_input_delay {*}$outside -min 0.1 $boundary_inputs
set_output_delay {*}$outside -max 3.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
set_load 0.02 [all_outputs]

# Drivers
# A top-level flop drives every input through a short wire at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
