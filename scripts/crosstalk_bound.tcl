set layout [expr {[info exists ::env(CROSSTALK_DB)] ? $::env(CROSSTALK_DB) : "build/flow/results/ihp-sg13g2/cpr/base/6_final.odb"}]
set spef_dir [expr {[info exists ::env(CROSSTALK_SPEF_DIR)] ? $::env(CROSSTALK_SPEF_DIR) : "build/signoff/cpr/parasitics"}]
set report_file [expr {[info exists ::env(CROSSTALK_OUT)] ? $::env(CROSSTALK_OUT) : "build/crosstalk_bound.txt"}]
set modes {func shift}
set corners {slow fast}
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set judged {slow setup fast hold}

# one session for each mode and corner, as for the worst paths
if {![info exists ::env(CROSSTALK_MODE)]} {
  set failed 0
  set lines [list "crosstalk bound of $layout, parasitics from $spef_dir" \
    "late set: every coupling counted twice; early set: every coupling counted as zero; setup judged at slow, hold at fast"]
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CROSSTALK_MODE) $mode
      set ::env(CROSSTALK_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_init -threads 2 -exit [info script] 2>@1} output]
      foreach line [split $output \n] {
        if {[regexp {^(NOTE|CHECK|SLACK|PATH|PART|STAGE|MEMORY|ENDPOINT|GLITCH|FAIL) } $line]} {
          lappend lines $line
        }
      }
      if {![regexp -line {^DONE } $output]} {
        lappend lines "FAIL $mode $corner session ended early:"
        lappend lines {*}[lrange [split $output \n] end-10 end]
        set failed 1
      } elseif {$status || [regexp -line {^FAIL } $output]} {
        set failed 1
      }
    }
  }
  lappend lines [expr {$failed ? "crosstalk bound FAILED" : "crosstalk bound passed"}]
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  puts "written to $report_file"
  exit $failed
}

set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set failures 0
proc fail {text} {
  global mode corner failures
  puts "FAIL $mode $corner $text"
  incr failures
}
proc stop {text} {
  global mode corner
  puts "FAIL $mode $corner $text"
  exit 1
}

# inputs as for the worst paths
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
    stop "missing $file"
  }
}
regexp {_(\d+)p(\d+)V_} $corner_name($corner) -> volts hundredths
set supply [expr {$volts + "0.$hundredths"}]

read_db $layout
foreach library $libraries {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# on-chip variation with pessimism removal, as the release timed it
set analysis [sta::operating_condition_analysis_type]
if {$analysis ne "on_chip_variation"} {
  stop "analysis type is $analysis, not on_chip_variation"
}
if {![sta::crpr_enabled]} {
  stop "clock reconvergence pessimism removal is off"
}
puts "CHECK $mode $corner analysis $analysis, clock reconvergence pessimism removal on"

# ground and coupling capacitance of each net in pF, from its own section of the SPEF. Each
# coupling is written under both of its nets, so that section holds all of the net's couplings.
proc read_capacitances {spef} {
  set channel [open $spef]
  fconfigure $channel -buffersize 4194304
  set scale ""
  set names [dict create]
  set ground [dict create]
  set coupling [dict create]
  set couplings 0
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      switch -glob -- $line {
        "\*C_UNIT *" {
          if {![regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> scale]} {
            error "unreadable capacitance unit: $line"
          }
        }
        "\*NAME_MAP*" { set section map }
        "\*D_NET *" {
          set net [lindex [split $line] 1]
          dict set ground $net 0.0
          dict set coupling $net 0.0
          set section net
        }
        "\*CAP*" { set section cap }
        "\*RES*" - "\*END*" - "\*CONN*" - "\*PORTS*" { set section "" }
        default {
          if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set names [string map {\\ ""} $name] $index
          }
        }
      }
      continue
    }
    if {$section ne "cap"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch [llength $fields] {
      3 { dict set ground $net [expr {[dict get $ground $net] + [lindex $fields 2]}] }
      4 {
        set value [lindex $fields 3]
        dict set coupling $net [expr {[dict get $coupling $net] + $value}]
        if {$value > 0} {
          incr couplings
        }
      }
      0 {}
      default { error "unparsed capacitance line under $net: $line" }
    }
  }
  close $channel
  if {$scale eq ""} {
    error "no *C_UNIT line"
  }
  list $scale $names $ground $coupling $couplings
}
if {[catch {read_capacitances $spef} parsed]} {
  stop "$spef: $parsed"
}
lassign $parsed scale spef_names spef_ground spef_coupling coupling_count
if {$coupling_count == 0} {
  stop "$spef holds no coupling capacitance, so the bound would equal nominal timing"
}
puts "NOTE $mode $corner parasitics $spef, C_UNIT $scale pF, [dict size $spef_ground] nets, $coupling_count couplings above zero"

proc spef_index {net} {
  global spef_names
  set name [get_full_name $net]
  if {![dict exists $spef_names $name]} {
    return ""
  }
  dict get $spef_names $name
}

# the net with the most coupling shows that each set holds what it should
set reference ""
set most 0.0
dict for {index value} $spef_coupling {
  if {$value > $most} {
    set most $value
    set reference $index
  }
}
set reference_net ""
dict for {name index} $spef_names {
  if {$index eq $reference} {
    set reference_net [get_nets -quiet $name]
    break
  }
}
if {$reference_net eq ""} {
  stop "net $reference of the SPEF not found in the layout"
}
set reference_ground [expr {[dict get $spef_ground $reference] * $scale}]
set reference_coupling [expr {[dict get $spef_coupling $reference] * $scale}]

proc read_parasitics {kind} {
  global spef reference_net reference_ground reference_coupling mode corner
  if {$kind eq "nominal"} {
    read_spef $spef
    set expected [list [expr {$reference_ground + $reference_coupling}] [expr {$reference_ground + $reference_coupling}]]
  } else {
    read_spef -min -coupling_reduction_factor 0 $spef
    read_spef -max -coupling_reduction_factor 2 $spef
    set expected [list $reference_ground [expr {$reference_ground + 2 * $reference_coupling}]]
  }
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "$kind parasitics: unreadable annotation report"
  }
  if {$partial > 0} {
    stop "$kind parasitics: $partial drivers are annotated in part"
  }
  set listed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    set net ""
    if {$pin ne ""} {
      set net [get_property $pin net]
    } elseif {[set pin [get_ports -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "NULL"} {
      set net ""
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0)} {
      stop "$kind parasitics: driver $name has loads and no parasitics"
    }
  }
  if {$listed != $bare} {
    stop "$kind parasitics: $bare unannotated drivers reported, $listed listed"
  }

  set scene [sta::cmd_scene]
  set found [list [expr {[$reference_net wire_capacitance $scene min] * 1e12}] \
    [expr {[$reference_net wire_capacitance $scene max] * 1e12}]]
  foreach want $expected got $found side {early late} {
    if {abs($got - $want) > 0.01 * $want + 1e-6} {
      stop [format "%s parasitics: %s wire capacitance of %s is %.2f fF, not %.2f fF" \
        $kind $side [get_full_name $reference_net] [expr {$got * 1e3}] [expr {$want * 1e3}]]
    }
  }
  puts [format "CHECK %s %s %-7s parasitics: net %s, wire capacitance early %.2f fF, late %.2f fF (ground %.2f fF, coupling %.2f fF), %d drivers without parasitics, none with loads" \
    $mode $corner $kind [get_full_name $reference_net] {*}[lmap value $found {expr {$value * 1e3}}] \
    [expr {$reference_ground * 1e3}] [expr {$reference_coupling * 1e3}] $bare]
}

# path parts in ns from the timer's report
proc path_parts {start end delay} {
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay $delay -format full -digits 4
  }
  set launch 0.0
  set capture 0.0
  set edge ""
  set parts [dict create uncertainty 0 crpr 0 check 0]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> value]} {
      if {[dict exists $parts arrival]} {
        set capture $value
      } else {
        set launch $value
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> value time]} {
      if {$edge eq ""} {
        set edge $time
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> value]} {
      dict set parts uncertainty $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} {
      dict set parts crpr $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library \S+ time} $line -> value]} {
      dict set parts check $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
      if {![dict exists $parts arrival]} {
        dict set parts arrival $value
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
      dict set parts slack $value
    }
  }
  if {![dict exists $parts slack] || ![dict exists $parts arrival]} {
    error "no path report from [get_full_name $start] to [get_full_name $end]"
  }
  if {$edge eq ""} {
    set edge 0.0
  }
  dict set parts launch $launch
  dict set parts capture $capture
  dict set parts data [expr {[dict get $parts arrival] - $edge - $launch}]

  # each stage ends at a load pin and holds the driving cell and the wire to that pin
  set path_end [lindex [find_timing_paths -from $start -to $end -path_delay $delay -group_path_count 1] 0]
  set previous [expr {$edge + $launch}]
  set stages {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set load [expr {[get_property $pin is_port] ? "output" : "input"}]
    if {[get_property $pin direction] ne $load} continue
    dict set stages [get_full_name [get_nets -of_objects $pin]] [expr {$arrival - $previous}]
    set previous $arrival
  }
  dict set parts stages $stages
  return $parts
}

proc format_parts {parts} {
  format "launch clock %7.4f data %7.4f capture clock %7.4f crpr %7.4f uncertainty %7.4f library %7.4f slack %7.4f ns" \
    {*}[lmap key {launch data capture crpr uncertainty check slack} {dict get $parts $key}]
}

proc worst_path {delay {to ""}} {
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$to ne ""} {
    lappend options -to $to
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set macro_inputs {}
if {$mode eq "func"} {
  set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *] \
    -filter "direction==input"]
  if {![llength $macro_inputs]} {
    stop "no memory input pins"
  }
}

# nominal worst paths
read_parasitics nominal
set paths {}
foreach {delay check} {max setup min hold} {
  set nominal_worst($check) [expr {[sta::time_sta_ui [sta::worst_slack_cmd $delay]]}]
  set path_end [worst_path $delay]
  lappend paths [list $check "nominal worst" [get_property $path_end startpoint] [get_property $path_end endpoint]]
  if {[llength $macro_inputs]} {
    set path_end [worst_path $delay $macro_inputs]
    if {$path_end eq ""} {
      stop "no timed $check path into a memory"
    }
    set memory_nominal($check) [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    lappend paths [list $check "nominal worst into a memory" [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
}

# the bound: early set without coupling, late set with twice the coupling
read_parasitics bound
set failing {}
foreach {delay check} {max setup min hold} {
  set bound_worst($check) [expr {[sta::time_sta_ui [sta::worst_slack_cmd $delay]]}]
  set path_end [worst_path $delay]
  lappend paths [list $check "bounded worst" [get_property $path_end startpoint] [get_property $path_end endpoint]]
  if {[llength $macro_inputs]} {
    set path_end [worst_path $delay $macro_inputs]
    set memory_bound($check) [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    lappend paths [list $check "bounded worst into a memory" [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set count($check) [llength $ends]
  if {$judged($corner) eq $check} {
    foreach path_end $ends {
      lappend failing [list $check [get_property $path_end endpoint] [get_property $path_end slack] \
        [get_property $path_end startpoint]]
    }
  }
}
set unique {}
set labels {}
foreach path $paths {
  lassign $path check kind start end
  set key [list $check [get_full_name $start] [get_full_name $end]]
  if {![dict exists $unique $key]} {
    dict set unique $key $path
  }
  dict lappend labels $key $kind
}
set bounded_parts {}
dict for {key path} $unique {
  lassign $path check kind start end
  dict set bounded_parts $key [path_parts $start $end [expr {$check eq "setup" ? "max" : "min"}]]
}
set failing_bounded [lmap item $failing {
  lassign $item check end slack start
  path_parts $start $end [expr {$check eq "setup" ? "max" : "min"}]
}]

# the same paths and failing endpoints in nominal timing
read_parasitics nominal
set nominal_parts {}
dict for {key path} $unique {
  lassign $path check kind start end
  dict set nominal_parts $key [path_parts $start $end [expr {$check eq "setup" ? "max" : "min"}]]
}
set failing_nominal [lmap item $failing {
  lassign $item check end slack start
  path_parts $start $end [expr {$check eq "setup" ? "max" : "min"}]
}]
set endpoint_nominal {}
foreach {delay check} {max setup min hold} {
  set pins [lmap item $failing { if {[lindex $item 0] ne $check} continue; lindex $item 1 }]
  if {![llength $pins]} continue
  foreach path_end [find_timing_paths -to $pins -path_delay $delay -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set endpoint_nominal [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
}

foreach {delay check} {max setup min hold} {
  set verdict [expr {$judged($corner) eq $check ? ($bound_worst($check) >= 0 ? "pass" : "fail") : "reported"}]
  puts [format "SLACK %s %s %-5s nominal %7.3f ns bounded %7.3f ns, %d endpoints below zero under the bound, %s" \
    $mode $corner $check $nominal_worst($check) $bound_worst($check) $count($check) $verdict]
  if {[info exists memory_nominal($check)]} {
    puts [format "MEMORY %s %s %-5s into the memories' inputs: nominal %7.3f ns at %s, bounded %7.3f ns at %s" \
      $mode $corner $check [lindex $memory_nominal($check) 0] [lindex $memory_nominal($check) 1] \
      [lindex $memory_bound($check) 0] [lindex $memory_bound($check) 1]]
  }
}

proc net_figures {name} {
  global spef_ground spef_coupling scale
  set index [spef_index [get_nets $name]]
  if {$index eq ""} {
    return {0.0 0.0}
  }
  list [expr {[dict get $spef_ground $index] * $scale * 1e3}] [expr {[dict get $spef_coupling $index] * $scale * 1e3}]
}

# stages of a path, the one that the bound moves most first
proc stage_changes {nominal_parts bounded_parts} {
  set nominal [dict get $nominal_parts stages]
  set rows {}
  dict for {name stage} [dict get $bounded_parts stages] {
    if {![dict exists $nominal $name]} continue
    set change [expr {$stage - [dict get $nominal $name]}]
    lappend rows [list [expr {abs($change)}] $change $name [dict get $nominal $name] $stage]
  }
  lsort -real -decreasing -index 0 $rows
}

# setup takes launch clock and data late and capture clock early, hold the reverse
dict for {key path} $unique {
  lassign $key check start end
  set nominal [dict get $nominal_parts $key]
  set bounded [dict get $bounded_parts $key]
  puts "PATH $mode $corner $check [join [dict get $labels $key] ", "] from $start to $end"
  puts "PART $mode $corner $check nominal [format_parts $nominal]"
  puts "PART $mode $corner $check bounded [format_parts $bounded]"
  set late [expr {$check eq "setup" ? {launch data} : {capture}}]
  set early [expr {$check eq "setup" ? {capture} : {launch data}}]
  foreach part $late {
    if {[dict get $bounded $part] < [dict get $nominal $part] - 0.0002} {
      fail "$check path to $end: bounded $part [dict get $bounded $part] ns is earlier than nominal, so it did not take the late set"
    }
  }
  foreach part $early {
    if {[dict get $bounded $part] > [dict get $nominal $part] + 0.0002} {
      fail "$check path to $end: bounded $part [dict get $bounded $part] ns is later than nominal, so it did not take the early set"
    }
  }
}

# the stages of the judged paths that the bound moves most
dict for {key path} $unique {
  lassign $key check start end
  if {$judged($corner) ne $check} continue
  foreach row [lrange [stage_changes [dict get $nominal_parts $key] [dict get $bounded_parts $key]] 0 5] {
    lassign $row size change name nominal_stage bounded_stage
    lassign [net_figures $name] ground coupling
    puts [format "STAGE %s %s %s to %s: net %s stage %.4f ns nominal, %.4f ns bounded (%+.4f), coupling %.2f fF, ground %.2f fF" \
      $mode $corner $check $end $name $nominal_stage $bounded_stage $change $coupling $ground]
  }
}

# each failing endpoint with what the bound moved on its worst path
foreach item $failing nominal_parts $failing_nominal bounded_parts $failing_bounded {
  lassign $item check pin slack
  set name [get_full_name $pin]
  set nominal "   none"
  if {[dict exists $endpoint_nominal $name]} {
    set nominal [format %7.3f [dict get $endpoint_nominal $name]]
  }
  set moved [lmap part {launch data capture check} {
    format %+.3f [expr {[dict get $bounded_parts $part] - [dict get $nominal_parts $part]}]
  }]
  lassign [lindex [stage_changes $nominal_parts $bounded_parts] 0] size change net
  lassign [net_figures $net] ground coupling
  fail [format "%-5s endpoint %s nominal %s ns bounded %7.3f ns, moved: launch clock %s data %s capture clock %s library %s ns, most on net %s (%+.3f ns, coupling %.1f of %.1f fF)" \
    $check $name $nominal $slack {*}$moved $net $change $coupling [expr {$ground + $coupling}]]
}
puts "ENDPOINT $mode $corner $judged($corner) [llength $failing] endpoints fail the bound"

# nets of the glitch bound: clock networks, reset trees and the scan enable and scan mode trees,
# as the flow's repair takes them
source flow/net_classes.tcl

proc driver_of {net} {
  lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0
}

# coupling over ground, coupling and the loads' least pin capacitance
set scene [sta::cmd_scene]
set limit [expr {$supply / 4}]
foreach {kind nets} [glitch_net_classes] {
  if {![dict size $nets]} {
    fail "no $kind nets found"
    continue
  }
  set rows {}
  dict for {name net} $nets {
    set index [spef_index $net]
    if {$index eq ""} {
      fail "$kind net $name is not in $spef"
      continue
    }
    set ground [expr {[dict get $spef_ground $index] * $scale * 1e3}]
    set coupling [expr {[dict get $spef_coupling $index] * $scale * 1e3}]
    set pins [expr {[$net pin_capacitance $scene min] * 1e15}]
    set total [expr {$ground + $coupling + $pins}]
    set share [expr {$total > 0 ? $coupling / $total : 0.0}]
    lappend rows [list $share $name $ground $coupling $pins]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set above 0
  foreach row $rows {
    if {[lindex $row 0] * $supply > $limit} {
      incr above
    }
  }
  puts [format "GLITCH %s %s %-7s %5d nets, worst %.3f V of %.2f V (limit %.3f V), %d above the limit" \
    $mode $corner $kind [llength $rows] [expr {[lindex $rows 0 0] * $supply}] $supply $limit $above]
  foreach row [lrange $rows 0 4] {
    lassign $row share name ground coupling pins
    puts [format "GLITCH %s %s %-7s net %s %.3f V, coupling %.2f fF, ground %.2f fF, pins %.2f fF" \
      $mode $corner $kind $name [expr {$share * $supply}] $coupling $ground $pins]
  }
  # a net that the router keeps apart by a non-default rule is listed, not failed
  foreach row $rows {
    lassign $row share name ground coupling pins
    if {$share * $supply <= $limit} break
    set driver [driver_of [dict get $nets $name]]
    set source [expr {$driver eq "" ? "a port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    set text [format "%s net %s glitch bound %.3f V above %.3f V (coupling %.2f fF of %.2f fF, driven by %s)" \
      $kind $name [expr {$share * $supply}] $limit $coupling [expr {$ground + $coupling + $pins}] $source]
    set rule [[sta::sta_to_db_net [dict get $nets $name]] getNonDefaultRule]
    if {$rule ne "NULL"} {
      puts "GLITCH $mode $corner $text, routed with the spacing rule [$rule getName]"
    } else {
      fail $text
    }
  }
}

puts "DONE $mode $corner failures $failures"
exit [expr {$failures > 0}]
