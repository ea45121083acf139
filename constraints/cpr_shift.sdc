# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode: every domain root selects scan_clk
set_case_analysis 1 [get_ports scan_mode]
# shift mode: scan flip-flops take their scan data
set_case_analysis 1 [get_ports scan_en]

source constraints/cpr_environment.sdc

# every data port at a quarter of the shift period
set scan_arrival [at_mean_arrival scan_clk]
set data_inputs [get_ports {px_data[*] px_sof px_valid evt_ready apb_psel apb_penable apb_pwrite
  apb_paddr[*] apb_pwdata[*] frame_trigger scan_in[*]}]
set_input_delay {*}$scan_arrival -max 10.0 $data_inputs
set_input_delay {*}$scan_arrival -min 0.0 $data_inputs
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]

# resets
set resets [get_ports {core_rst_n rx_rst_n out_rst_n apb_rst_n}]
# bound the reset ports to a quarter of the shift period instead of timing them to scan_clk,
# because in shift they drive every reset tree through the scan bypass, asynchronously
set_max_delay 10.0 -ignore_clock_latency -from $resets
# no hold check at the reset ports, because the tester holds them steady while it shifts
set_false_path -hold -from $resets
