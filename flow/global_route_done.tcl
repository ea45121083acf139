# shift-mode hold again on global-route wires, with the constraints set after the clock tree
set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
