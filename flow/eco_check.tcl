set mode $::env(ECO_CHECK_MODE)
set corner $::env(ECO_CHECK_CORNER)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_CHECK_DB)

# The crosstalk bound reads the parasitics twice: every coupling capacitance counted twice for
# late timing and as zero for early timing.
set bound [expr {$::env(ECO_CHECK_SET) eq "bound"}]
if {$bound} {
  read_spef -max -coupling_reduction_factor 2 $::env(ECO_CHECK_SPEF)
  read_spef -min -coupling_reduction_factor 0 $::env(ECO_CHECK_SPEF)
} else {
  read_spef $::env(ECO_CHECK_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/cpr_$mode.sdc
set_propagated_clock [all_clocks]

proc figure {name value} {
  puts "eco figure $::mode $::corner $::env(ECO_CHECK_SET) $name $value"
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

# Under the bound, setup is judged at slow and hold at fast. The nets of each failing path, and
# the clock nets at its launch and capture registers, are the victims that get spacing.
if {$bound} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set limit [expr {$side eq "max" ? 0.0 : $::env(ECO_HOLD_GUARD)}]
  set victims {}
  set failing 0
  foreach path [sta::find_timing_paths -path_delay $side -slack_max [sta::time_ui_sta $limit] \
      -group_path_count 100000 -endpoint_path_count 1] {
    incr failing
    set pins [[$path path] pins]
    foreach pin $pins {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set victims [[sta::sta_to_db_net $net] getName] 1
      }
    }
    foreach pin [list [lindex $pins 0] [$path pin]] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"] {
        set net [get_nets -quiet -of_objects $clock_pin]
        if {$net ne ""} {
          dict set victims [[sta::sta_to_db_net $net] getName] 1
        }
      }
    }
  }
  figure bound_failing $failing
  foreach name [dict keys $victims] {
    puts "eco victim $::mode $::corner $name"
  }

  # glitch bound: the supply times the coupling share of each clock, reset and scan enable net,
  # with the loads' pin capacitance; a net that already has a spacing rule is listed only
  source [file join [file dirname [info script]] net_classes.tcl]
  set scene [sta::cmd_scene]
  set glitches 0
  foreach {class nets} [glitch_net_classes] {
    dict for {name net} $nets {
      set late [$net capacitance $scene max]
      set early [$net capacitance $scene min]
      set coupling [expr {($late - $early) / 2.0}]
      set total [expr {$early + $coupling}]
      if {$total == 0 || $coupling / $total <= 0.25} continue
      set db_net [sta::sta_to_db_net $net]
      set share [format %.3f [expr {$coupling / $total}]]
      if {[$db_net getNonDefaultRule] ne "NULL"} {
        puts "eco spaced glitch $::mode $::corner $class [$db_net getName] $share"
      } else {
        incr glitches
        puts "eco glitch $::mode $::corner $class [$db_net getName] $share"
      }
    }
  }
  figure glitch_failing $glitches
}
puts "eco check done"
