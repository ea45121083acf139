name,figure,value
cpr,bench_frame_cycles,512
cpr,cell_area_um2,1.74107e+06
cpr,core_area_um2,5.82205e+06
cpr,die_area_um2,6.22817e+06
cpr,excepted_endpoints,8910
cpr,exceptions,12
cpr,hold_slack_ns,0.042319
cpr,max_delays_ns,22
cpr,period_ns,8
cpr,power_mw,61.4318
cpr,setup_slack_ns,0.460085
cpr,synth_cells,61710
cpr,timed_endpoints,74039
cpr,wire_length_um,5.88197e+06
