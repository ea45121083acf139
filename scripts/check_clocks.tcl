# the last database after the tree, unless one is named
set results build/flow/results/ihp-sg13g2/cpr/base
set layout $results/4_cts.odb
foreach stage {6_final 5_route} {
  if {[file exists $results/$stage.odb]} {
    set layout $results/$stage.odb
    break
  }
}
if {[info exists ::env(CLOCK_CHECK_DB)]} {
  set layout $::env(CLOCK_CHECK_DB)
}
set modes {func shift}
set corners {slow fast typical}

# insertion and skew limits in ns, from the specification's clock table
set limits {
  core_clk {3.0 0.6}
  rx_clk {2.7 0.5}
  out_clk {2.7 0.5}
}

# one session for each mode and corner, so that no figure mixes two libraries or two SDCs
if {![info exists ::env(CLOCK_CHECK_MODE)]} {
  set ::env(CLOCK_CHECK_DB) $layout
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_CHECK_MODE) $mode
      set ::env(CLOCK_CHECK_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output]
      foreach line [split $output \n] {
        if {[regexp {^(PASS|FAIL|INFO|NOTE) } $line]} {
          puts $line
        }
      }
      if {![regexp -line {^DONE } $output]} {
        puts "FAIL session      $mode $corner ended early:"
        puts [join [lrange [split $output \n] end-10 end] \n]
        set failed 1
      } elseif {$status} {
        set failed 1
      }
    }
  }
  puts [expr {$failed ? "clock tree check of $layout FAILED" : "clock tree check of $layout passed"}]
  exit $failed
}

set mode $::env(CLOCK_CHECK_MODE)
set corner $::env(CLOCK_CHECK_CORNER)
set failures 0
proc report {verdict item detail} {
  global failures mode corner
  puts [format "%-4s %-12s %-5s %-7s %s" $verdict $item $mode $corner $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C} $corner]
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
  lappend libraries $sram/lib/${macro}_$macro_corner.lib
}
set sdc_dir [expr {[info exists ::env(CLOCK_CHECK_SDC_DIR)] ? $::env(CLOCK_CHECK_SDC_DIR) : "constraints"}]
set sdc $sdc_dir/cpr_$mode.sdc

foreach file [concat [list $layout $sdc] $libraries] {
  if {![file readable $file]} {
    report FAIL input "missing $file"
    exit 1
  }
}

# layout: the flow's database where the running tool reads it, else its DEF
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_def $layout
}
foreach library $libraries {
  read_liberty $library
}

# clock-path slew limits are caught as the SDC sets them
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    set value [lindex $words 0]
    foreach clock [get_clocks -quiet [lindex $words 1]] {
      set name [get_name $clock]
      if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
        dict set slew_limits $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics: extracted where the flow wrote them, else estimated from the placement
set spef [file rootname $layout].spef
if {[info exists ::env(CLOCK_CHECK_SPEF_DIR)] && $::env(CLOCK_CHECK_SPEF_DIR) ne ""} {
  set spef $::env(CLOCK_CHECK_SPEF_DIR)/$cell_corner.spef
  if {![file readable $spef]} {
    report FAIL input "missing $spef"
    exit 1
  }
}
if {[file readable $spef]} {
  read_spef $spef
  report NOTE parasitics "extracted, $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  report NOTE parasitics "estimated from the placement, no SPEF at $spef"
}
report_worst_slack -max > /dev/null

# walk each clock from its source to the clock pins of registers, latches and macros
proc walk {clock} {
  set sinks {}
  set tree {}
  set as_data {}
  set widest 0
  set widest_net ""
  set seen [dict create]
  set front [get_property $clock sources]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      # a port's net has the port's name
      set net [get_nets -quiet -of_objects $driver]
      if {$net in {"" NULL}} {
        set net [get_nets -quiet [get_full_name $driver]]
      }
      if {$net eq ""} {
        continue
      }
      set count 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_property $load is_register_clock]} {
          lappend sinks $load
          incr count
          continue
        }
        lappend tree $load
        set cell [get_cells -of_objects $load]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
          lappend as_data $load
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          lappend tree $output
          lappend next $output
        }
      }
      if {$count > $widest} {
        set widest $count
        set widest_net [get_full_name $net]
      }
    }
    set front $next
  }
  return [list $sinks $tree $as_data $widest $widest_net]
}

# a net that drives this many clock pins means the tree is not built
set ideal_fanout 64

set expected [dict get {func {core_clk rx_clk out_clk apb_clk} shift {scan_clk}} $mode]
foreach name $expected {
  if {[get_clocks -quiet $name] eq ""} {
    report FAIL clocks "$sdc defines no clock $name"
  }
}

source [file join [file dirname [info script]] spare_clock.tcl]

foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [walk $clock] sinks tree as_data widest widest_net

  if {[llength $as_data]} {
    report FAIL clock-as-data "$name reaches [llength $as_data] data pins, first [get_full_name [lindex $as_data 0]]"
  }

  if {$widest > $ideal_fanout} {
    report FAIL tree "$name: net $widest_net drives $widest clock pins, so no tree is built and the figures below are of unbuffered wiring"
  } else {
    report PASS tree "$name: [llength $sinks] clock pins, at most $widest on one net"
  }

  # insertion is the latest rising arrival with the SDC's derates, skew its spread
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  set earliest_pin ""
  set macro_latest -1e30
  set macro_earliest 1e30
  set early 1e30
  set unreached {}
  set held 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      if {[held_off $pin]} {
        incr held
      } else {
        lappend unreached [get_full_name $pin]
      }
      continue
    }
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set macro_latest [expr {max($macro_latest, $arrival)}]
      set macro_earliest [expr {min($macro_earliest, $arrival)}]
    }
  }
  if {[llength $unreached]} {
    report FAIL reach "$name does not arrive at [llength $unreached] clock pins, first [lindex $unreached 0]"
  }
  if {$held} {
    report INFO held "$name: $held spare flip-flops behind their island's clock gate, whose enable is on the island's tie-low"
  }
  if {$latest_pin eq ""} {
    report FAIL insertion "$name reaches no clock pin"
    continue
  }
  set skew [expr {$latest - $earliest}]
  if {[dict exists $limits $name]} {
    lassign [dict get $limits $name] insertion_limit skew_limit
    report [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] insertion \
      [format "%s %.3f ns (limit %.1f) at %s" $name $latest $insertion_limit $latest_pin]
    report [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] skew \
      [format "%s %.3f ns (limit %.1f), earliest %.3f ns at %s" $name $skew $skew_limit $earliest $earliest_pin]
  } else {
    report INFO insertion [format "%s %.3f ns at %s, no limit" $name $latest $latest_pin]
    report INFO skew [format "%s %.3f ns, earliest %.3f ns at %s, no limit" $name $skew $earliest $earliest_pin]
  }
  report INFO derated [format "%s %.3f ns from the earliest early arrival (%.3f ns) to the latest late one" \
    $name [expr {$latest - $early}] $early]
  if {$macro_latest > -1e30} {
    report INFO macros [format "%s arrives at the macros' clock pins from %.3f to %.3f ns" $name $macro_earliest $macro_latest]
  }

  # slew at every pin of the tree, the clock pins included
  set over 0
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  set slew_limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : 1e30}]
  set sink_count [llength $sinks]
  foreach pin [concat $sinks $tree] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      report FAIL slew "$name has no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {[incr sink_count -1] >= 0} {
      set worst_sink [expr {max($worst_sink, $slew)}]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  set pin_count [expr {[llength $tree] + [llength $sinks]}]
  if {![dict exists $slew_limits $name]} {
    report INFO slew [format "%s worst %.3f ns at %s, %.3f ns at the clock pins; no clock-path slew limit in %s" \
      $name $worst $worst_pin $worst_sink $sdc]
    continue
  }
  report [expr {$over == 0 ? "PASS" : "FAIL"}] slew \
    [format "%s worst %.3f ns (limit %.3f) at %s, %.3f ns at the clock pins, %d of %d pins over" $name $worst \
       $slew_limit $worst_pin $worst_sink $over $pin_count]
}

puts "DONE $mode $corner failures $failures"
exit [expr {$failures > 0}]
