# Hawfinch chip, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name rc_clk -period 12.5 [get_ports rc_clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Forward the host clock on the edge that launches the data
create_generated_clock -name host_clk_out -source [get_ports host_clk] -divide_by 1 [get_ports host_clk_out]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold the chip in functional mode: clock muxes on their own clocks, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board loads and drivers
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Read channel
set rc_inputs [get_ports {rc_data[*] rc_erasure rc_valid rc_block_start}]
set_input_delay -clock rc_clk -max 5.5 $rc_inputs
set_input_delay -clock rc_clk -min 1.0 $rc_inputs

# Scan chain heads
# The chains enter on rc_data, so these pads also reach the scan data pins of the chain heads, which only test
# mode uses. Find the heads from each pad, because placement decides the stitching, and give each pad its own
# exception, because a head may capture another rc_data bit on its data pin, which must stay a timed input.
foreach port [get_ports {rc_data[*]}] {
  set chain_heads {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      lappend chain_heads $pin
    }
  }
  if {[llength $chain_heads] > 0} {
    # scan_en is held at 0 here, so bound these paths at the 50 ns test period rather than the crossing window, to leave room for the hold delay that test mode needs on them
    set_max_delay -ignore_clock_latency 50.0 -from $port -to $chain_heads
  }
}

# Host interface
set_input_delay -clock host_clk -max 5.0 [get_ports host_ready]
set_input_delay -clock host_clk -min 0.0 [get_ports host_ready]
set host_outputs [get_ports {host_data[*] host_valid host_last}]
set_output_delay -clock host_clk_out -max 4.5 $host_outputs
set_output_delay -clock host_clk_out -min 0.0 $host_outputs

# SPI
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Reset and interrupt
# rst_n asserts asynchronously and each domain releases it through its own synchronizer. Bound the pad to the
# synchronizers' clear pins only, since the reset nets behind them are timed from the synchronizers' clocks.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n] -to [get_pins {u_core/u_reset_control/*/RESET_B}]
# The SPI domain has no synchronizer, so rst_n clears its registers straight from the pad while spi_sclk is stopped
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n] -to [get_pins {u_core/u_spi_bridge/u_spi_slave/*/RESET_B}]
# Hold on the asynchronous reset input means nothing, because no clock launches it
set_false_path -hold -from [get_ports rst_n]
# irq is a level that the host polls or takes as an interrupt, asynchronous to every host clock
set_max_delay -ignore_clock_latency 10.0 -to [get_ports irq]
# No clock of the host captures irq, so it has no hold requirement
set_false_path -hold -to [get_ports irq]

# Clock domain crossings
# Gray pointers, toggles and held words cross between these clocks through two-flop synchronizers. Bound each to the shorter period so that a Gray code or a held word settles before the first stage samples it
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks rc_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks rc_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# The synchronizers decide the cycle of arrival across these clocks, so no hold relation exists between them
set_false_path -hold -from [get_clocks rc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rc_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
