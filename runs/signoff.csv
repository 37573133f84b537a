name,figure,value
hawfinch_chip,bench_decoder_reset_abandoned,1
hawfinch_chip,bench_decoder_reset_drained,2
hawfinch_chip,bench_decoder_reset_points,3
hawfinch_chip,bench_host_reset_abandoned,1
hawfinch_chip,bench_host_reset_drained,1
hawfinch_chip,bench_host_reset_points,2
hawfinch_chip,bench_pass_cycles,2205
hawfinch_chip,bench_turnaround_cycles,20150
hawfinch_chip,cell_area_um2,445346
hawfinch_chip,core_area_um2,6.60696e+06
hawfinch_chip,die_area_um2,1.07584e+07
hawfinch_chip,excepted_endpoints,346
hawfinch_chip,exceptions,21
hawfinch_chip,hold_slack_ns,0.057595
hawfinch_chip,max_delays_ns,60
hawfinch_chip,period_ns,10
hawfinch_chip,power_mw,67.6831
hawfinch_chip,setup_slack_ns,0.680469
hawfinch_chip,synth_cells,11889
hawfinch_chip,timed_endpoints,28129
hawfinch_chip,wire_length_um,2.41089e+06
hawfinch_chip-eco2,bench_pass_cycles,2205
hawfinch_chip-eco2,bench_turnaround_cycles,20150
hawfinch_chip-eco2,cell_area_um2,440066
hawfinch_chip-eco2,core_area_um2,6.60696e+06
hawfinch_chip-eco2,die_area_um2,1.07584e+07
hawfinch_chip-eco2,excepted_endpoints,348
hawfinch_chip-eco2,exceptions,21
hawfinch_chip-eco2,hold_slack_ns,0.058412
hawfinch_chip-eco2,max_delays_ns,60
hawfinch_chip-eco2,period_ns,10
hawfinch_chip-eco2,power_mw,67.484
hawfinch_chip-eco2,setup_slack_ns,0.757824
hawfinch_chip-eco2,synth_cells,12042
hawfinch_chip-eco2,timed_endpoints,28129
hawfinch_chip-eco2,wire_length_um,2.43634e+06
hawfinch_decoder,bench_decoder_reset_abandoned,1
hawfinch_decoder,bench_decoder_reset_drained,2
hawfinch_decoder,bench_decoder_reset_points,3
hawfinch_decoder,bench_host_reset_abandoned,1
hawfinch_decoder,bench_host_reset_drained,1
hawfinch_decoder,bench_host_reset_points,2
hawfinch_decoder,bench_pass_cycles,2205
hawfinch_decoder,bench_turnaround_cycles,20150
hawfinch_decoder,cell_area_um2,630789
hawfinch_decoder,core_area_um2,964245
hawfinch_decoder,die_area_um2,994407
hawfinch_decoder,excepted_endpoints,0
hawfinch_decoder,exceptions,1
hawfinch_decoder,hold_slack_ns,0.0971
hawfinch_decoder,period_ns,10
hawfinch_decoder,power_mw,11.1086
hawfinch_decoder,setup_slack_ns,1.58794
hawfinch_decoder,synth_cells,29248
hawfinch_decoder,timed_endpoints,33412
hawfinch_decoder,wire_length_um,1.78439e+06
