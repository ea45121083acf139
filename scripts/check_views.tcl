set views [expr {[info exists ::env(CHECK_VIEWS_DIR)] ? $::env(CHECK_VIEWS_DIR) : "build/views"}]
set parasitics [expr {[info exists ::env(CHECK_VIEWS_PARASITICS)] ? $::env(CHECK_VIEWS_PARASITICS) : "build/signoff/cpr/parasitics"}]
set work [expr {[info exists ::env(CHECK_VIEWS_WORK)] ? $::env(CHECK_VIEWS_WORK) : "build/views_check"}]
set sdc constraints/cpr_func.sdc
set corners {slow fast}
set modes {func shift}
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# A figure of a model may differ from flat timing by 20 ps at most. Table lookup between points, a
# port's wire taken as a pin load and the four antenna diodes that the routed netlist leaves out each
# move a figure by a few picoseconds. 20 ps is less than half the 50 ps hold uncertainty, so that an
# error within it stays covered at the chip.
set tolerance 0.020

set input_groups {
  pixels {px_data[*] px_sof px_valid}
  evt_ready {evt_ready}
  apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  frame_trigger {frame_trigger}
}
set output_groups {
  px_ready {px_ready}
  evt {evt_data[*] evt_valid}
  apb {apb_prdata[*] apb_pready apb_pslverr}
}
set clocks {core_clk rx_clk out_clk apb_clk}

set failures 0
set passes 0
proc report {verdict item detail} {
  global failures passes
  puts [format "%-4s %-38s %s" $verdict $item $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  } elseif {$verdict eq "PASS"} {
    incr passes
  }
}

# one session for each corner and side, so that no figure mixes two libraries
if {![info exists ::env(CHECK_VIEWS_SESSION)]} {
  set started [clock seconds]
  set wanted [list cpr.gds cpr.lef cpr.v]
  foreach corner [dict keys $corner_names] {
    lappend wanted cpr_$corner.lib cpr_$corner.spef
    foreach mode $modes {
      lappend wanted cpr_${mode}_$corner.sdc
    }
  }
  lappend wanted reset_report.txt
  foreach name $wanted {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
      report FAIL "view $name" "missing or empty in $views"
    }
  }
  foreach corner $corners {
    set own $parasitics/[dict get $corner_names $corner].spef
    if {![file exists $own]} {
      report FAIL "parasitics $corner" "no sign-off parasitics at $own"
    } elseif {[file exists $views/cpr_$corner.spef]} {
      set same [expr {![catch {exec cmp -s $own $views/cpr_$corner.spef}]}]
      report [expr {$same ? "PASS" : "FAIL"}] "view cpr_$corner.spef" \
        [expr {$same ? "equals $own" : "differs from $own"}]
    }
  }
  if {$failures} {
    puts "check views FAILED: $failures missing inputs"
    exit 1
  }

  # a top with one instance of the block, ports named as the routed netlist names them
  set channel [open $views/cpr.v]
  set head [read $channel 200000]
  close $channel
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $head]
  if {![llength $declarations]} {
    report FAIL "netlist ports" "no port declaration found in $views/cpr.v"
    exit 1
  }
  set names {}
  set lines {}
  set bits 0
  foreach {all direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction [string trim $range] $name;"
    incr bits [expr {[regexp {\[(\d+):(\d+)\]} $range -> high low] ? abs($high - $low) + 1 : 1}]
  }
  file mkdir $work
  set channel [open $work/cpr_top.v w]
  puts $channel "module cpr_top ([join $names {, }]);"
  puts $channel [join $lines \n]
  puts $channel "  cpr u_cpr ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  report INFO "netlist ports" "$bits bits in [llength $names] ports"

  # The flat sessions take minutes and run side by side, one thread each; the others take seconds.
  proc start {side corner} {
    global bits
    set ::env(CHECK_VIEWS_SESSION) $side
    set ::env(CHECK_VIEWS_CORNER) $corner
    set ::env(CHECK_VIEWS_BITS) $bits
    set command [list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]]
    return [list $side $corner [clock seconds] [open "|$command 2>@1" r]]
  }

  proc finish {session} {
    global work figures
    lassign $session side corner began pipe
    set failed_before $::failures
    set output [read $pipe]
    set status [catch {close $pipe}]
    set log $work/${side}_$corner.log
    set channel [open $log w]
    puts -nonewline $channel $output
    close $channel
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|INFO) } $line -> verdict]} {
        puts $line
        if {$verdict eq "FAIL"} {
          incr ::failures
        } elseif {$verdict eq "PASS"} {
          incr ::passes
        }
      } elseif {[regexp {^FIGURE } $line]} {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
          report FAIL "session $side $corner" "unparsed line: $line"
          continue
        }
        lassign $line - kind item value
        dict set figures $corner $kind $item $side $value
      } elseif {[regexp {^\[ERROR} $line]} {
        report FAIL "session $side $corner" $line
      } elseif {[regexp {^\[WARNING} $line]} {
        # the routed netlist leaves out the antenna diodes, whose pins the parasitics still name
        if {!($side eq "flat" && [regexp {STA-16(48|50)\].* (net|instance) ANTENNA_\d+(:A)? not found} $line])} {
          report FAIL "session $side $corner" $line
        }
      }
    }
    if {![regexp -line {^DONE } $output]} {
      report FAIL "session $side $corner" "ended early, see $log:"
      puts [join [lrange [split $output \n] end-10 end] \n]
    } elseif {$status} {
      report FAIL "session $side $corner" "exited with an error, see $log"
    } elseif {$side ne "flat" && $::failures == $failed_before} {
      set mode [expr {$side eq "shift" ? "shift" : "func"}]
      report PASS "$mode SDC $corner" "cpr_${mode}_$corner.sdc read and timed on the model, no warning"
    }
    report INFO "session $side $corner" "[expr {[clock seconds] - $began}] s"
  }

  set figures [dict create]
  set flat_sessions [lmap corner $corners { start flat $corner }]
  foreach corner [dict keys $corner_names] {
    finish [start view $corner]
    finish [start shift $corner]
  }
  foreach session $flat_sessions {
    finish $session
  }

  # model against flat timing
  set largest [dict create]
  foreach corner $corners {
    puts [format "\n     %-38s %9s %9s %9s" "$corner item" flat view difference]
    if {![dict exists $figures $corner]} {
      report FAIL "figures $corner" "no figure from either session"
      continue
    }
    dict for {kind items} [dict get $figures $corner] {
      dict for {item sides} $items {
        set label "$item [string map {_ { }} $kind]"
        if {![dict exists $sides flat] || ![dict exists $sides view]} {
          report FAIL "$corner $label" "only in [dict keys $sides]"
          continue
        }
        set flat [dict get $sides flat]
        set view [dict get $sides view]
        set difference [expr {$view - $flat}]
        set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        report $verdict "$corner $label" [format "%9.4f %9.4f %+9.4f ns" $flat $view $difference]
        if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
          dict set largest $kind [list $difference "$corner $item"]
        }
      }
    }
  }
  puts ""
  dict for {kind worst} $largest {
    lassign $worst difference where
    report INFO "largest [string map {_ { }} $kind]" [format "%+.4f ns at %s" $difference $where]
  }
  puts "\ncheck views: [expr {[clock seconds] - $started}] s, tolerance [format %.0f [expr {$tolerance * 1000}]] ps"
  puts "$passes passed, $failures failed"
  puts [expr {$failures ? "check views FAILED" : "check views passed"}]
  exit [expr {$failures > 0}]
}

set side $::env(CHECK_VIEWS_SESSION)
set corner $::env(CHECK_VIEWS_CORNER)
set cell_corner [dict get $corner_names $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

read_lef $platform/lef/sg13g2_tech.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

# flat: the routed netlist with sign-off's parasitics and the committed SDC, as sign-off times it
if {$side eq "flat"} {
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$macro_corner.lib
  }
  read_verilog $views/cpr.v
  link_design cpr
  set spef $parasitics/$cell_corner.spef
  read_spef $spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # read again, because the SDC's loads are timed wrongly until then
  read_spef $spef

  # every driver with a load has parasitics; unconnected outputs such as Q_N have none
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> \
          bare bare_list partial partial_list]} {
    report FAIL "parasitics $corner" "unparsed report_parasitic_annotation: [string range $text 0 300]"
  } else {
    set block [ord::get_db_block]
    set missing {}
    foreach name [split [string trim "$bare_list\n$partial_list"] \n] {
      set name [string trim $name]
      if {$name eq ""} continue
      # names stay escaped, as the database holds them
      if {![regexp {^(.*[^\\])/([^/]+)$} $name -> instance_name pin_name]} {
        lappend missing $name
        continue
      }
      set instance [$block findInst $instance_name]
      set term [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm $pin_name]}]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
      if {$term eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
        lappend missing [string map {\\ {}} $name]
      }
    }
    report [expr {[llength $missing] ? "FAIL" : "PASS"}] "parasitics $corner" \
      "[llength $missing] loaded drivers without parasitics in $spef ([expr {$bare + $partial}] drivers in all)[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
  }
}

# view and shift: the abstract and the corner's model under a top with one instance, and one of
# the corner's stand-alone SDCs
if {$side in {view shift}} {
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $views/cpr.lef
  read_liberty $views/cpr_$corner.lib
  read_verilog $work/cpr_top.v
  link_design cpr_top
}

if {$side eq "shift"} {
  read_sdc $views/cpr_shift_$corner.sdc
  report_checks -path_delay max > /dev/null
  puts "DONE $side $corner"
  exit [expr {$failures > 0}]
}

if {$side eq "view"} {
  set master [[ord::get_db] findMaster cpr]
  set lef_pins [lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
  }]]
  set supplies [lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    $term getName
  }]]
  set top_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  set model_pins [lsort [lmap pin [get_pins u_cpr/*] { string range [get_full_name $pin] 6 end }]]
  set bits $::env(CHECK_VIEWS_BITS)
  set unmatched [llength [lmap name $top_ports { if {$name in $lef_pins} continue; set name }]]
  report [expr {[llength $top_ports] == $bits ? "PASS" : "FAIL"}] "top $corner" \
    "[llength $top_ports] port bits, the routed netlist has $bits"
  report [expr {$lef_pins eq $top_ports ? "PASS" : "FAIL"}] "abstract pins $corner" \
    "[llength $lef_pins] signal pins in the LEF, $unmatched ports without one"
  report [expr {$supplies eq {VDD VSS} ? "PASS" : "FAIL"}] "abstract supplies $corner" \
    "supply pins [join $supplies {, }]"
  report [expr {$model_pins eq $top_ports ? "PASS" : "FAIL"}] "model pins $corner" \
    "[llength $model_pins] pins on the linked instance of cpr_$corner.lib"

  read_sdc $views/cpr_func_$corner.sdc
  set_propagated_clock [all_clocks]
  if {$corner ni $corners} {
    report_checks -path_delay max > /dev/null
    puts "DONE $side $corner"
    exit [expr {$failures > 0}]
  }
}

# Figures count from an ideal clock edge at the ports, through the SDC's driving cells, to the
# block's registers, and leave out clock uncertainty, as the model's arcs do. At the model the
# pins are reached through no wire, so each figure is the model's own arc at the slews there.

# the clock edge at a port, before its driving cell
proc port_arrival {port edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0] $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no $side arrival at $port"
  }
  return [$path arrival]
}

# input setup and hold: data path and check, less the clock's insertion to the register
proc input_figure {port side} {
  set worst ""
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check] && ![$end is_gated_clock]} {
        report FAIL "path $port" "ends in [get_full_name [$end pin]], which is no timing check"
        continue
      }
      set data [$end path]
      set clock_path [$end target_clk_path]
      set data_delay [expr {[$data arrival] - [[$data start_path] arrival]}]
      set insertion [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
      if {$side eq "max"} {
        set figure [expr {$data_delay + [$end margin] - $insertion}]
      } else {
        set figure [expr {$insertion + [$end margin] - $data_delay}]
      }
      if {$worst eq "" || $figure > $worst} {
        set worst $figure
      }
    }
  }
  return $worst
}

# clock to output, into the SDC's load at the output port
proc output_figure {port side} {
  set found ""
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property [get_property $end startpoint_clock] name]
      set source [get_property [get_clocks $clock] sources]
      set figure [expr {[[$end path] arrival] - [port_arrival [get_full_name $source] rise $side]}]
      if {$found eq "" || ($side eq "max" && $figure > $found) || ($side eq "min" && $figure < $found)} {
        set found $figure
      }
    }
  }
  return $found
}

# insertion to the registers, the earliest and the latest; the model's own insertion is added at
# its clock pin
proc insertion {clock} {
  global side
  set options [expr {$side eq "view" ? "-include_internal_latency" : ""}]
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 6 {*}$options]
  if {![regexp {rise -> rise\n.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text -> early late]} {
    report FAIL "insertion $clock" "unparsed report_clock_latency: [string range $text 0 300]"
    return {}
  }
  return [list $early $late]
}

set began [clock seconds]
foreach {group ports} $input_groups {
  foreach path_side {max min} {
    set worst ""
    foreach port [get_ports $ports] {
      set figure [input_figure [get_full_name $port] $path_side]
      if {$figure ne "" && ($worst eq "" || $figure > $worst)} {
        set worst $figure
      }
    }
    if {$worst eq ""} {
      report FAIL "inputs $group" "no timed path from [llength [get_ports $ports]] ports ($path_side)"
      continue
    }
    puts "FIGURE [expr {$path_side eq "max" ? "setup" : "hold"}] $group [ns $worst]"
  }
}

foreach {group ports} $output_groups {
  foreach path_side {max min} {
    set found ""
    foreach port [get_ports $ports] {
      set figure [output_figure [get_full_name $port] $path_side]
      if {$figure ne "" && ($found eq "" || ($path_side eq "max" && $figure > $found) || ($path_side eq "min" && $figure < $found))} {
        set found $figure
      }
    }
    if {$found eq ""} {
      report FAIL "outputs $group" "no timed path to [llength [get_ports $ports]] ports ($path_side)"
      continue
    }
    puts "FIGURE [expr {$path_side eq "max" ? "clock_to_output_late" : "clock_to_output_early"}] $group [ns $found]"
  }
}

foreach clock $clocks {
  lassign [insertion $clock] early late
  if {$early ne ""} {
    puts "FIGURE insertion_early $clock $early"
    puts "FIGURE insertion_late $clock $late"
  }
}

report INFO "figures $side $corner" "[expr {[clock seconds] - $began}] s"

puts "DONE $side $corner"
exit [expr {$failures > 0}]
