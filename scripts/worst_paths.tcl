set layout [expr {[info exists ::env(WORST_PATHS_DB)] ? $::env(WORST_PATHS_DB) : "build/flow/results/ihp-sg13g2/cpr/base/6_final.odb"}]
set spef_dir [expr {[info exists ::env(WORST_PATHS_SPEF_DIR)] ? $::env(WORST_PATHS_SPEF_DIR) : "build/signoff/cpr/parasitics"}]
set report_file [expr {[info exists ::env(WORST_PATHS_OUT)] ? $::env(WORST_PATHS_OUT) : "build/worst_paths.txt"}]
set path_count 3
set modes {func shift}
set corners {slow fast}
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# one session for each mode and corner, so that no figure mixes two libraries or two SDCs
if {![info exists ::env(WORST_PATHS_MODE)]} {
  set failed 0
  set lines [list "worst paths of $layout, three per clock group and check, parasitics from $spef_dir"]
  foreach mode $modes {
    foreach corner $corners {
      set ::env(WORST_PATHS_MODE) $mode
      set ::env(WORST_PATHS_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output]
      foreach line [split $output \n] {
        if {[regexp {^(PATH|NOTE|FAIL) } $line]} {
          lappend lines $line
        }
      }
      if {$status || ![regexp -line {^DONE } $output]} {
        lappend lines "FAIL $mode $corner session ended early:"
        lappend lines {*}[lrange [split $output \n] end-10 end]
        set failed 1
      }
    }
  }
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  puts "written to $report_file"
  exit $failed
}

set mode $::env(WORST_PATHS_MODE)
set corner $::env(WORST_PATHS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set libraries [list $platform/lib/sg13g2_stdcell_$corner_name($corner).lib]
foreach macro $macros {
  lappend libraries $sram/lib/${macro}_$macro_corner($corner).lib
}
set sdc constraints/cpr_$mode.sdc
set spef $spef_dir/$corner_name($corner).spef
foreach file [concat [list $layout $sdc $spef] $libraries] {
  if {![file readable $file]} {
    puts "FAIL $mode $corner missing $file"
    exit 1
  }
}

read_db $layout
foreach library $libraries {
  read_liberty $library
}
# port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# floorplan regions: the calibration pairs in the west, the bin groups in the east; a path
# without a capturing clock ends under a set_max_delay bound
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq [lindex $macros 0]} {
    set east_edge [expr {max($east_edge, [$box xMax])}]
  } else {
    set west_edge [expr {min($west_edge, [$box xMin])}]
  }
}
set cal_right $east_edge
set bin_left $west_edge
set third [expr {[$core dy] / 3.0}]

proc place_of {pin} {
  global block dbu core cal_right bin_left third
  set name [get_full_name $pin]
  set inst [$block findInst [file dirname $name]]
  if {[regexp {^[^/]+$} $name]} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {$inst eq "NULL"} {
    return "?"
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set column [expr {$x < $cal_right ? "west" : ($x > $bin_left ? "east" : "centre")}]
  set offset [expr {$y - [$core yMin]}]
  set band [expr {$offset < $third ? "south" : ($offset < 2 * $third ? "middle" : "north")}]
  return [format "%s-%s (%.0f, %.0f)" $band $column [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc levels_of {path_end} {
  set levels 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  return $levels
}

puts "NOTE $mode $corner parasitics $spef"
foreach {delay check} {max setup min hold} {
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    set clock [get_property $path_end endpoint_clock]
    set group [expr {$clock eq "" ? "max_delay" : [get_name $clock]}]
    if {[get_property $endpoint lib_pin_name] in {RESET_B SET_B}} {
      set group "$group/[expr {$check eq "setup" ? "recovery" : "removal"}]"
    }
    if {[dict exists $groups $group] && [llength [dict get $groups $group]] >= $path_count} continue
    dict lappend groups $group $path_end
  }
  foreach group [lsort [dict keys $groups]] {
    foreach path_end [dict get $groups $group] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      puts [format "PATH %-5s %-4s %-6s %-22s slack %7.3f ns levels %2d from %s at %s to %s at %s" \
        $mode $corner $check $group [get_property $path_end slack] [levels_of $path_end] \
        [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end]]
    }
  }
}
# hold and setup at the memories' inputs, whose registers sit behind bank gates that move their
# clock against the memories' own, taken from the root tree; in shift the memories are disabled
# and their inputs have no timed path
if {$mode eq "func"} {
  set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *] \
    -filter "direction==input"]
  if {![llength $macro_inputs]} {
    puts "FAIL $mode $corner no memory input pins"
    exit 1
  }
  foreach {delay check} {min hold max setup} {
    set worst [lindex [find_timing_paths -to $macro_inputs -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      puts "FAIL $mode $corner no timed $check path into a memory"
      exit 1
    }
    puts [format "PATH %-5s %-4s %-6s %-22s slack %7.3f ns levels %2d from %s to %s" \
      $mode $corner $check "memory inputs" [get_property $worst slack] [levels_of $worst] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# the worst path through each cell that a metal revision put to use
if {[info exists ::env(WORST_PATHS_THROUGH)]} {
  if {![file readable $::env(WORST_PATHS_THROUGH)]} {
    puts "FAIL $mode $corner missing $::env(WORST_PATHS_THROUGH)"
    exit 1
  }
  set channel [open $::env(WORST_PATHS_THROUGH)]
  set names [split [string trim [read $channel]]]
  close $channel
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "FAIL $mode $corner no cell $name"
      exit 1
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths -through $output -path_delay $delay -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      if {$worst eq ""} {
        puts "FAIL $mode $corner no timed $check path through $name"
        exit 1
      }
      puts [format "PATH %-5s %-4s %-6s %-22s slack %7.3f ns levels %2d from %s to %s" \
        $mode $corner $check "through $name" [get_property $worst slack] [levels_of $worst] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}
puts "DONE $mode $corner"
