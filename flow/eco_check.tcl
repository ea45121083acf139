set mode $::env(ECO_CHECK_MODE)
set corner $::env(ECO_CHECK_CORNER)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_CHECK_DB)
read_spef $::env(ECO_CHECK_SPEF)

set ::clock_tree_built 1
read_sdc constraints/cpr_$mode.sdc
set_propagated_clock [all_clocks]

proc figure {name value} {
  puts "eco figure $::mode $::corner $name $value"
}

foreach {side name} {max setup min hold} {
  figure ${name}_slack [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  figure ${name}_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  figure ${name}_failing [sta::endpoint_violation_count $side]
}

# limits: the count of pins over them, and the least slack as a share of the limit
figure slew_failing [sta::max_slew_violation_count]
figure capacitance_failing [sta::max_capacitance_violation_count]
figure fanout_failing [sta::max_fanout_violation_count]
figure slew_headroom [format %.3f [sta::max_slew_check_slack_limit]]
figure capacitance_headroom [format %.3f [sta::max_capacitance_check_slack_limit]]
figure fanout_headroom [format %.3f [sta::max_fanout_check_slack_limit]]

# the nets of the pins over a limit
with_output_to_variable violators {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
}
puts $violators
set nets {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "eco check: no net found for the pin $name over a limit"
  }
  dict set nets [[sta::sta_to_db_net $net] getName] 1
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count] > 0 && ![dict size $nets]} {
  error "eco check: pins over a limit, but none read from the report"
}
foreach net [dict keys $nets] {
  puts "eco limit $::mode $::corner $net"
}
puts "eco check done"
