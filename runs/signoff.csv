name,figure,value
cpr,bench_frame_cycles,512
cpr,bench_stop_restart_cycles,41640
cpr,bench_stop_restart_sequences,26
cpr,cell_area_um2,1.79481e+06
cpr,core_area_um2,5.56803e+06
cpr,die_area_um2,5.96531e+06
cpr,excepted_endpoints,8918
cpr,exceptions,12
cpr,hold_slack_ns,0.115813
cpr,max_delays_ns,22
cpr,period_ns,8
cpr,power_mw,32.6786
cpr,setup_slack_ns,0.235466
cpr,synth_cells,58165
cpr,timed_endpoints,74117
cpr,wire_length_um,6.3515e+06
