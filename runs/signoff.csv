name,figure,value
cpr,bench_frame_cycles,512
cpr,bench_stop_restart_cycles,41640
cpr,bench_stop_restart_sequences,26
cpr,cell_area_um2,1.80768e+06
cpr,core_area_um2,5.56803e+06
cpr,die_area_um2,5.96531e+06
cpr,excepted_endpoints,8824
cpr,exceptions,12
cpr,hold_slack_ns,0.108813
cpr,max_delays_ns,22
cpr,period_ns,8
cpr,power_mw,32.1768
cpr,setup_slack_ns,0.468203
cpr,synth_cells,58242
cpr,timed_endpoints,74140
cpr,wire_length_um,6.46578e+06
