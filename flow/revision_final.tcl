# The revised layout as the fill stage's database of its own flow variant, read from the
# spliced DEF, so that the flow's report and GDS stages run on it.
set input $::env(REVISION_DEF)
set output $::env(RESULTS_DIR)/6_1_fill.odb
set report_file $::env(REPORTS_DIR)/revision_antennas.rpt
file delete -force $output

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
read_layout $input

set violations [check_antennas -report_file $report_file]
puts "revision final: antenna violations $violations"
if {$violations != 0} {
  error "revision final: $violations antenna violations, see $report_file"
}
write_db $output
