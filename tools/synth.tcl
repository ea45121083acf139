set_thread_count $::env(SYNTH_THREADS)

# libraries: the slow corner sets the units, the memories' slow views come last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_stat.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
write_netlist $::env(SYNTH_NETLIST)
