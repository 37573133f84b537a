# Simulator of the scan shift check

# Four-state run of the scan testbench: file list, then plusargs
SCAN_FOUR_STATE = poppy sim --threads 4 --timescale 1ns/1ps --top scan_shift_tb -f
