# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name out_clk -period 12.5 [get_ports out_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: every domain root selects its own clock
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flip-flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/cpr_environment.sdc

# pixel stream
set rx_arrival [at_mean_arrival rx_clk]
set_input_delay {*}$rx_arrival -max 4.5 [get_ports {px_data[*] px_sof px_valid}]
set_input_delay {*}$rx_arrival -min 0.0 [get_ports {px_data[*] px_sof px_valid}]
set_output_delay {*}$rx_arrival -max 5.0 [get_ports px_ready]
set_output_delay {*}$rx_arrival -min 0.0 [get_ports px_ready]

# event stream
set out_arrival [at_mean_arrival out_clk]
set_input_delay {*}$out_arrival -max 5.0 [get_ports evt_ready]
set_input_delay {*}$out_arrival -min 0.0 [get_ports evt_ready]
set_output_delay {*}$out_arrival -max 5.5 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$out_arrival -min 0.0 [get_ports {evt_data[*] evt_valid}]

# apb
set apb_arrival [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 9.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 10.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# frame trigger
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 3.6 [get_ports frame_trigger]
set_input_delay {*}$core_arrival -min 0.0 [get_ports frame_trigger]

# scan ports: the chains lie in one domain each (0 to 11 core, 12 and 13 rx, 14 apb, 15 out),
# and their ports get a quarter of that domain's period
foreach {clock first last} {core_clk 0 11 rx_clk 12 13 apb_clk 14 14 out_clk 15 15} {
  set chain_inputs {}
  set chain_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
    lappend chain_outputs "scan_out\[$chain\]"
  }
  set chain_arrival [at_mean_arrival $clock]
  set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$chain_arrival -max $quarter [get_ports $chain_inputs]
  set_input_delay {*}$chain_arrival -min 0.0 [get_ports $chain_inputs]
  set_output_delay {*}$chain_arrival -max $quarter [get_ports $chain_outputs]
  set_output_delay {*}$chain_arrival -min 0.0 [get_ports $chain_outputs]
}

# resets
set resets [get_ports {core_rst_n rx_rst_n out_rst_n apb_rst_n}]
# bound the reset ports to half a core period instead of timing them to a clock, because they
# are asynchronous and reach only the synchronizers of the reset sequencers
set_max_delay 4.0 -ignore_clock_latency -from $resets
# no hold check at the reset ports, because those synchronizers take a change at any time
set_false_path -hold -from $resets

# crossings between the core and the rx, out and apb domains
foreach peer {rx_clk out_clk apb_clk} {
  # bound each crossing to the core period, the shorter of the two, instead of timing it between
  # unrelated clocks: Gray pointers and handshakes pass synchronizers, reset assertions are
  # asynchronous
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $peer]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $peer] -to [get_clocks core_clk]
  # no hold check across a crossing, because its receiver takes the change at either edge
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $peer]
  set_false_path -hold -from [get_clocks $peer] -to [get_clocks core_clk]
}
