name,figure,value
hawfinch_decoder,bench_pass_cycles,2205
hawfinch_decoder,bench_turnaround_cycles,20150
hawfinch_decoder,cell_area_um2,621664
hawfinch_decoder,core_area_um2,965188
hawfinch_decoder,die_area_um2,995365
hawfinch_decoder,excepted_endpoints,0
hawfinch_decoder,exceptions,1
hawfinch_decoder,hold_slack_ns,0.085807
hawfinch_decoder,period_ns,10
hawfinch_decoder,power_mw,10.811
hawfinch_decoder,setup_slack_ns,1.85711
hawfinch_decoder,synth_cells,29240
hawfinch_decoder,timed_endpoints,33412
hawfinch_decoder,wire_length_um,1.76291e+06
