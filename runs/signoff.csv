name,figure,value
cpr,bench_frame_cycles,512
cpr,bench_stop_restart_cycles,41640
cpr,bench_stop_restart_sequences,26
cpr,cell_area_um2,1.82784e+06
cpr,core_area_um2,5.56803e+06
cpr,die_area_um2,5.96531e+06
cpr,excepted_endpoints,8918
cpr,exceptions,12
cpr,hold_slack_ns,0.109226
cpr,max_delays_ns,22
cpr,period_ns,8
cpr,power_mw,32.3981
cpr,setup_slack_ns,0.457707
cpr,synth_cells,58165
cpr,timed_endpoints,74117
cpr,wire_length_um,6.41822e+06
