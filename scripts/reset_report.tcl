set layout [expr {[info exists ::env(RESET_REPORT_DB)] ? $::env(RESET_REPORT_DB) : "build/flow/results/ihp-sg13g2/cpr/base/6_final.odb"}]
set report_file [expr {[info exists ::env(RESET_REPORT_OUT)] ? $::env(RESET_REPORT_OUT) : "build/reset_report.txt"}]
set sdc [expr {[info exists ::env(RESET_REPORT_SDC)] ? $::env(RESET_REPORT_SDC) : "constraints/cpr_func.sdc"}]
set corners {slow fast}
set groups {core_west core_centre core_north_east core_south_east core_sync rx out apb}

# one session for each corner; the report file gathers them
if {![info exists ::env(RESET_REPORT_CORNER)]} {
  set failed 0
  set lines {}
  foreach corner $corners {
    set ::env(RESET_REPORT_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|INFO|NOTE) } $line]} {
        lappend lines $line
      }
    }
    if {![regexp -line {^DONE } $output]} {
      lappend lines "FAIL session          $corner ended early:"
      lappend lines {*}[lrange [split $output \n] end-10 end]
      set failed 1
    } elseif {$status} {
      set failed 1
    }
  }
  lappend lines [expr {$failed ? "reset report FAILED" : "reset report passed"}]
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel "recovery and removal on the asynchronous reset pins of $layout, mode func ($sdc)"
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  puts "written to $report_file"
  exit $failed
}

set corner $::env(RESET_REPORT_CORNER)
set failures 0
proc report {verdict item detail} {
  global failures corner
  puts [format "%-4s %-16s %-5s %s" $verdict $item $corner $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
  lappend libraries $sram/lib/${macro}_$macro_corner.lib
}

foreach file [concat [list $layout $sdc] $libraries] {
  if {![file readable $file]} {
    report FAIL input "missing $file"
    exit 1
  }
}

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
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics of the corner where sign-off extracted them, else the flow's own
set spef [file rootname $layout].spef
if {[info exists ::env(RESET_REPORT_SPEF_DIR)] && $::env(RESET_REPORT_SPEF_DIR) ne ""} {
  set spef $::env(RESET_REPORT_SPEF_DIR)/$cell_corner.spef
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

source [file join [file dirname [info script]] spare_clock.tcl]

# asynchronous clear and preset pins of flip-flops and latches
set reset_pins [get_pins -quiet -hierarchical -filter "lib_pin_name==RESET_B" *]
set reset_pins [concat $reset_pins [get_pins -quiet -hierarchical -filter "lib_pin_name==SET_B" *]]
if {![llength $reset_pins]} {
  report FAIL pins "no asynchronous reset pin in $layout"
  exit 1
}

# a pin's group follows the clock of its register and, in the core, the distribution stage that
# releases it
proc group_of {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set clock [$path_end target_clk]
  set domain [expr {$clock eq "NULL" ? "none" : [string map {_clk ""} [get_name $clock]]}]
  if {$domain ne "core"} {
    return $domain
  }
  if {[regexp {^u_core_reset_distribution\.region_q\[(\d)\]} $start -> index]} {
    return core_[lindex {west centre north_east south_east} $index]
  }
  return core_sync
}

foreach group $groups {
  dict set pins $group 0
  dict set recovery $group {1e30 ""}
  dict set removal $group {1e30 ""}
}
set pin_group [dict create]

foreach path_end [find_timing_paths -path_delay max -to $reset_pins -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  set group [group_of $path_end]
  if {$group ni $groups} {
    report FAIL group "$pin is released from an unexpected clock ($group)"
    continue
  }
  dict set pin_group $pin $group
  dict incr pins $group
  set slack [expr {[$path_end slack] * 1e9}]
  if {$slack < [lindex [dict get $recovery $group] 0]} {
    dict set recovery $group [list $slack $pin]
  }
}

set removal_untimed {}

# The synchronizer and distribution stages of the rx, out and apb chains are reset by a sequencer
# on the core clock, across a crossing whose hold the SDC waives, so they have no removal check.
# Each stage but a synchronizer's first has its reset value at its input when the release comes,
# and the first stage is the one that resolves it. Any other pin without a removal check fails.
set release_stages [expr {[info exists ::env(RESET_REPORT_RELEASE_STAGES)] ? $::env(RESET_REPORT_RELEASE_STAGES) : {
  u_rx_reset_sync.* u_rx_reset_distribution.*
  u_out_reset_sync.* u_out_reset_distribution.*
  u_apb_reset_sync.* u_apb_reset_distribution.*
  u_apb_peer_reset_sync.* u_apb_peer_reset_distribution.*
}}]
proc release_stage {pin} {
  global release_stages
  foreach pattern $release_stages {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}
foreach path_end [find_timing_paths -path_delay min -to $reset_pins -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  if {![dict exists $pin_group $pin]} {
    report FAIL recovery "$pin has a removal check and no recovery check"
    continue
  }
  set group [dict get $pin_group $pin]
  set slack [expr {[$path_end slack] * 1e9}]
  if {$slack < [lindex [dict get $removal $group] 0]} {
    dict set removal $group [list $slack $pin]
  }
  dict set pin_group $pin [list $group removal]
}

# pins without a recovery check must be tied off, and those without a removal check must be
# released across a crossing whose hold the SDC waives
set tied 0
set held 0
foreach pin $reset_pins {
  set name [get_full_name $pin]
  if {[dict exists $pin_group $name]} {
    if {[llength [dict get $pin_group $name]] == 1} {
      lappend removal_untimed $name
    }
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set drivers [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
  set driver_cells [lsort -unique [lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}]]
  if {[llength $driver_cells] == 1 && [string match *tiehi* [lindex $driver_cells 0]]} {
    incr tied
  } elseif {[held_off $pin]} {
    incr held
  } else {
    report FAIL recovery "$name is driven by [expr {[llength $drivers] ? [join $driver_cells] : "nothing"}] and has no recovery check"
  }
}
report INFO tied "$tied of [llength $reset_pins] reset pins are tied inactive"
report INFO held "$held reset pins of spare flip-flops have no check, since their island's clock gate holds their clock off"
set stage_pins {}
foreach name $removal_untimed {
  if {[release_stage $name]} {
    lappend stage_pins $name
  } else {
    report FAIL removal "$name has a recovery check and no removal check"
  }
}
if {[llength $stage_pins]} {
  report INFO stages "[llength $stage_pins] pins of the rx, out and apb release stages have no removal check (reset from the core clock, hold waived by the SDC): [join [lsort $stage_pins]]"
}

foreach group $groups {
  set count [dict get $pins $group]
  if {$count == 0} {
    report FAIL $group "no reset pin found"
    continue
  }
  lassign [dict get $recovery $group] recovery_slack recovery_pin
  lassign [dict get $removal $group] removal_slack removal_pin
  report [expr {$recovery_slack >= 0 ? "PASS" : "FAIL"}] $group \
    [format "%5d pins, recovery %7.3f ns at %s" $count $recovery_slack $recovery_pin]
  if {$removal_pin eq ""} {
    report FAIL $group [format "%5d pins, no removal check" $count]
  } else {
    report [expr {$removal_slack >= 0 ? "PASS" : "FAIL"}] $group \
      [format "%5d pins, removal  %7.3f ns at %s" $count $removal_slack $removal_pin]
  }
}

puts "DONE $corner failures $failures"
exit [expr {$failures > 0}]
