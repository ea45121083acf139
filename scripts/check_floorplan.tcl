set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set def_path [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/results/ihp-sg13g2/cpr/base/3_place.def"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cal_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set bin_macro RM_IHPSG13_2P_512x32_c2_bm_bist

# targets
set core_size {2688.0 2071.4}
set outline_tolerance 3.0
set ring_margin 40.0
set utilization_range {61.0 63.0}
set halo 40.0
set channel [dict create $cal_macro 180.0 $bin_macro 200.0]
set density_limit 0.90
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set sides {
  west {px_data* px_sof px_valid px_ready}
  east {evt_data* evt_valid evt_ready}
  north {apb_* frame_trigger core_clk rx_clk out_clk apb_clk scan_clk *_rst_n}
  south {scan_mode scan_en scan_in* scan_out*}
}

set failures 0
proc report {item passed detail} {
  global failures
  puts [format "%s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

if {![file readable $def_path]} {
  report input 0 "no readable DEF at $def_path"
  exit 1
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$cal_macro.lef
read_lef $sram_dir/lef/$bin_macro.lef
read_def $def_path

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set width [um [$core dx]]
set height [um [$core dy]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set passed [expr {abs($width - [lindex $core_size 0]) <= $outline_tolerance
  && abs($height - [lindex $core_size 1]) <= $outline_tolerance}]
foreach margin $margins {
  set passed [expr {$passed && abs($margin - $ring_margin) <= $outline_tolerance}]
}
report outline $passed [format "core %.2f x %.2f um, ring margins %s um" $width $height $margins]

# cells and macros
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2; aim %s%%)" $utilization \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] [join $utilization_range " to "]]

# macros on the grid, upright, flush with the north or south core edge
set grid [expr {round([$tech getManufacturingGrid])}]
set upright {R90 R270 MXR90 MYR90}
set off_grid {}
set lying {}
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      lappend off_grid [$inst getName]
      break
    }
  }
  if {[$inst getOrient] ni $upright} {
    lappend lying "[$inst getName] [$inst getOrient]"
  }
  if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
    lappend loose [$inst getName]
  }
}
report macro_grid [expr {[llength $macros] == 12 && ![llength $off_grid]}] \
  "[llength $macros] macros, off the [um $grid] um grid: [llength $off_grid] $off_grid"
report macro_upright [expr {[llength $macros] && ![llength $lying]}] "not upright: [llength $lying] $lying"
report macro_flush [expr {[llength $macros] && ![llength $loose]}] "not on the north or south core edge: [llength $loose] $loose"

# pins of each macro face its partner across the channel, which faces back
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {$sum / $count}]
  if {$middle > [$box xMax] - 0.1 * [$box getDX]} {
    return east
  } elseif {$middle < [$box xMin] + 0.1 * [$box getDX]} {
    return west
  }
  return none
}
set facing {}
foreach inst $macros {
  dict set facing $inst [pin_side $inst]
}
set astray {}
set partners {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [dict get $facing $inst]
  set nearest ""
  set gap 1e12
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set nearest $other
      set gap $distance
    }
  }
  set wanted [dict get $channel [[$inst getMaster] getName]]
  set back [expr {$side eq "east" ? "west" : "east"}]
  if {$side eq "none" || $nearest eq "" || abs([um $gap] - $wanted) > 0.01 || [dict get $facing $nearest] ne $back} {
    lappend astray "[$inst getName] pins $side"
  } else {
    dict set partners $inst $nearest
  }
}
report macro_pins [expr {[llength $macros] && ![llength $astray]}] \
  "pins not facing a partner across a channel of [dict values $channel] um: [llength $astray] $astray"

# halos
set no_halo {}
foreach inst $macros {
  set box [$inst getHalo]
  set keep [expr {round($halo * $dbu)}]
  if {$box eq "NULL" || [$box xMin] != $keep || [$box yMin] != $keep || [$box xMax] != $keep || [$box yMax] != $keep} {
    lappend no_halo [$inst getName]
  }
}
set intruders 0
set keep [expr {round($halo * $dbu)}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $keep && [$box xMin] < [$zone xMax] + $keep
        && [$box yMax] > [$zone yMin] - $keep && [$box yMin] < [$zone yMax] + $keep} {
      incr intruders
      break
    }
  }
}
report macro_halo [expr {[llength $macros] && ![llength $no_halo] && $intruders == 0}] \
  "halo other than $halo um: [llength $no_halo] $no_halo; cells inside a halo: $intruders"

# pin sides
proc port_side {bterm} {
  global block
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
  }
  return none
}
set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr port_count
  set name [$bterm getName]
  set wanted none
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set found [port_side $bterm]
  if {$wanted eq "none" || $found ne $wanted} {
    lappend misplaced "$name $found (not $wanted)"
  }
}
report pin_sides [expr {$port_count && ![llength $misplaced]}] \
  "$port_count ports, on the wrong side: [llength $misplaced] [lrange $misplaced 0 9]"

# routing layers: the flow's settings, signal wires and pins, and the grid
set settings [open $config_file]
set text [read $settings]
close $settings
set lowest ""
set highest ""
regexp -line {^export MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> lowest
regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> highest
set def_file [open $def_path]
set def_text [read $def_file]
close $def_file
proc section_layers {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set found {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set at [string first " $layer " $text $start]
    if {$at >= 0 && $at < $end} {
      lappend found $layer
    }
  }
  return $found
}
set wire_layers [section_layers $def_text NETS]
set grid_layers [section_layers $def_text SPECIALNETS]
set pin_layers {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      } else {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set supply_pin_layers [lsort -unique $supply_pin_layers]
set stray_signal {}
foreach layer [concat $wire_layers $pin_layers] {
  if {$layer ni $signal_layers} {
    lappend stray_signal $layer
  }
}
set stray_grid {}
foreach layer $grid_layers {
  if {$layer ni $supply_layers} {
    lappend stray_grid $layer
  }
}
report routing_layers [expr {$lowest in $signal_layers && $highest eq "Metal5" && ![llength $stray_signal]
    && ![llength $stray_grid] && "TopMetal1" in $grid_layers && $supply_pin_layers eq "TopMetal1"}] \
  "flow $lowest to $highest; signal wires [expr {[llength $wire_layers] ? $wire_layers : "none yet"}], pins $pin_layers;\
 grid $grid_layers; supply pins $supply_pin_layers"

# scan flip-flops
set plain 0
set scan 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
report scan_flops [expr {$scan > 0 && $plain == 0}] "$scan scan flip-flops, $plain plain ones"

# scan chains, traced back from each scan_out to its scan_in through buffers and inverters
set chain_count 16
set domains {core_clk core rx_clk rx out_clk out apb_clk apb scan_clk scan}
set chain_end_forbidden {*first_stage* *u_port_sync.*}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [driver_of $net]
  if {$port eq "" && $driver ne ""} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2* { set pin A0 }
      sg13g2_*gcp* { set pin CLK }
      default { set pin A }
    }
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set port [clock_port [$input getNet]]
    }
  }
  set clock_port_of($net) $port
  return $port
}

set chained {}
set faults {}
set lengths {}
for {set number 0} {$number < $chain_count} {incr number} {
  set bterm [$block findBTerm scan_out\[$number\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set start ""
  while {$net ne "NULL"} {
    set ports [lmap port [$net getBTerms] { $port getName }]
    if {[lsearch -glob $ports scan_in*] >= 0} {
      set start [lindex $ports [lsearch -glob $ports scan_in*]]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]
        || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {[llength $flops] > [llength $cells]} break
  }
  if {$start ne "scan_in\[$number\]"} {
    lappend faults "chain $number reaches '$start'"
    continue
  }
  set clocks [lsort -unique [lmap flop $flops { clock_port [[$flop findITerm CLK] getNet] }]]
  set domain mixed
  if {[llength $clocks] == 1 && [dict exists $domains [lindex $clocks 0]]} {
    set domain [dict get $domains [lindex $clocks 0]]
  } else {
    lappend faults "chain $number clocked from $clocks"
  }
  foreach pattern $chain_end_forbidden {
    if {[llength $flops] && [string match $pattern [[lindex $flops 0] getName]]} {
      lappend faults "chain $number ends on [[lindex $flops 0] getName]"
    }
  }
  lappend lengths "[llength $flops] $domain"
  lappend chained {*}$flops
}
set stitched [llength [lsort -unique $chained]]
if {$stitched != [llength $chained]} {
  lappend faults "[expr {[llength $chained] - $stitched}] flip-flops on more than one chain"
}
if {$stitched != $scan} {
  lappend faults "[expr {$scan - $stitched}] scan flip-flops on no chain"
}
report scan_chains [expr {$scan > 0 && ![llength $faults]}] \
  "$stitched of $scan flip-flops on $chain_count chains ([join $lengths {, }]); faults: [llength $faults] [lrange $faults 0 4]"

# read data registers within one channel width of the macro pin that drives them
set stray_reads {}
set reads 0
foreach inst $macros {
  set reach [expr {round([dict get $channel [[$inst getMaster] getName]] * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set reader [$load getInst]
      if {![string match sg13g2_*df* [[$reader getMaster] getName]]} continue
      incr reads
      set spot [$load getBBox]
      set distance [expr {abs([$spot xMin] - [$pin xMin]) + abs([$spot yMin] - [$pin yMin])}]
      if {$distance > $reach} {
        lappend stray_reads "[$reader getName] [format %.0f [um $distance]]"
      }
    }
  }
}
report read_registers [expr {$reads > 0 && ![llength $stray_reads]}] \
  "$reads flip-flops on macro outputs, farther than a channel width from their pin: [llength $stray_reads] [lrange $stray_reads 0 4]"

# region densities
proc row_area {x0 y0 x1 y1} {
  global block
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}
set regions {}
set cal_right [$core xMin]
set bin_left [$core xMax]
set cal_low [$core yMax]
set cal_high [$core yMin]
set bin_low [$core yMax]
set bin_high [$core yMin]
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $cal_macro} {
    set cal_right [expr {max($cal_right, [$box xMax])}]
    if {[$box yMin] == [$core yMin]} { set cal_low [expr {min($cal_low, [$box yMax])}] }
    if {[$box yMax] == [$core yMax]} { set cal_high [expr {max($cal_high, [$box yMin])}] }
  } else {
    set bin_left [expr {min($bin_left, [$box xMin])}]
    if {[$box yMin] == [$core yMin]} { set bin_low [expr {min($bin_low, [$box yMax])}] }
    if {[$box yMax] == [$core yMax]} { set bin_high [expr {max($bin_high, [$box yMin])}] }
  }
}
dict set regions west_middle [list [$core xMin] $cal_low $cal_right $cal_high]
dict set regions centre [list $cal_right [$core yMin] $bin_left [$core yMax]]
dict set regions east_middle [list $bin_left $bin_low [$core xMax] $bin_high]
dict for {inst partner} $partners {
  set box [$inst getBBox]
  set partner_box [$partner getBBox]
  if {[$box xMax] <= [$partner_box xMin]} {
    dict set regions "channel_[um [$box xMax]]_[um [$box yMin]]" \
      [list [$box xMax] [$box yMin] [$partner_box xMin] [$box yMax]]
  }
}
set dense {}
set figures {}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set used 0.0
  foreach inst $cells {
    set spot [$inst getBBox]
    set x [expr {([$spot xMin] + [$spot xMax]) / 2}]
    set y [expr {([$spot yMin] + [$spot yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + double([$spot getDX]) * [$spot getDY]}]
    }
  }
  set free [row_area $x0 $y0 $x1 $y1]
  set density [expr {$free > 0 ? $used / $free : 0.0}]
  lappend figures [format "%s %.2f" $name $density]
  if {$density > $density_limit} {
    lappend dense $name
  }
}
report densities [expr {![llength $dense]}] "limit $density_limit: [join $figures {, }]"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
