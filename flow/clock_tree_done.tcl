# the clock roots, held while the tree was built, are free again
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_*_clock_mux.u_mux [$inst getName]] || [$inst getName] eq "u_core_clock_root.u_root_gate.u_gate"} {
    $inst setDoNotTouch 0
  }
}

source [file join [file dirname [info script]] clock_rules.tcl]

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CPR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_clock_balance.tcl]

foreach corner {slow fast} {
  report_clock_latency -scene $corner
}

# setup and hold at both corners; the margin covers the macros' input hold
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
