set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set def_path [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/results/ihp-sg13g2/cpr/base/3_place.def"}]
set final_def_path [expr {[info exists ::env(CHECK_FINAL_DEF)] ? $::env(CHECK_FINAL_DEF) : ""}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cal_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set bin_macro RM_IHPSG13_2P_512x32_c2_bm_bist

# targets
set core_size {2688.0 2071.4}
set outline_tolerance 3.0
set ring_margin 40.0
set utilization_range {61.0 63.0}
set halo 40.0
set cal_channel 180.0
set bin_channel 200.0
set bin_edge_channel 100.0
set bin_column_gap 80.0
set span_ports {north 91 south 34}
set density_limit 0.90
set island_range {100 140}
set spare_reach 170.0
# one tie-low an island holds all 48 spare inputs; a constant net has no fanout limit in timing
set tied_inputs 50
set pair_spread 10.0
set revision_reach 25.0
set revision_value [format 0x%02X [scan [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "01"}] %x]]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set sides {
  west {px_data* px_sof px_valid px_ready}
  east {evt_data* evt_valid evt_ready}
  north {apb_* frame_trigger core_clk rx_clk out_clk apb_clk scan_clk *_rst_n}
  south {scan_mode scan_en scan_in* scan_out*}
}

# spare island: kind, master, cells an island, cells needed within reach of every register
set spare_mix {
  cgate {sg13g2_slgcp_1 1 1}
  flop {sg13g2_sdfrbp_1 2 2}
  nand4 {sg13g2_nand4_1 4 4}
  nor4 {sg13g2_nor4_1 1 1}
  nand2 {sg13g2_nand2_1 2 2}
  nor2 {sg13g2_nor2_1 2 2}
  inv {sg13g2_inv_2 2 2}
  buf {sg13g2_buf_2 1 1}
  mux2 {sg13g2_mux2_1 1 1}
  xor2 {sg13g2_xor2_1 1 1}
  aoi21 {sg13g2_a21oi_1 1 1}
  oai21 {sg13g2_o21ai_1 1 1}
  tielo {sg13g2_tielo 1 0}
  diode {sg13g2_antennanp 1 1}
}

# A layout revised in metal alone is judged in a pass of its own, on the items its change can
# touch, with the spares that it used named in a file.
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : ""}]
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set used_file [open $::env(CHECK_USED_SPARES)]
  set used_spares [split [string trim [read $used_file]]]
  close $used_file
}

set failures 0
set skipped {}
proc report {item passed detail} {
  global failures items
  if {[llength $items] && $item ni $items && $item ne "input"} {
    return
  }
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
if {[catch {read_def $def_path} message]} {
  report input 0 "$def_path unread: $message"
  exit 1
}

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
set spares {}
set revision_cells {}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[string match u_apb_regs.u_revision.* [$inst getName]]} {
    lappend revision_cells $inst
  }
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
  [format "%.2f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2; aim %s%%); spares %.0f um2 of the cells, %.2f%% of the core" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] \
    [join $utilization_range " to "] $spare_area [expr {100.0 * $spare_area / $core_area}]]

# macros on the grid
set grid [expr {round([$tech getManufacturingGrid])}]
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      lappend off_grid [$inst getName]
      break
    }
  }
}
report macro_grid [expr {[llength $macros] == 12 && ![llength $off_grid]}] \
  "[llength $macros] macros, off the [um $grid] um grid: [llength $off_grid] $off_grid"

# groups by master and core half, split into columns
proc by_y {insts} {
  set keyed [lmap inst $insts { list [[$inst getBBox] yMin] $inst }]
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}
proc columns_of {insts} {
  set columns {}
  foreach inst $insts {
    set box [$inst getBBox]
    set found -1
    for {set index 0} {$index < [llength $columns]} {incr index} {
      set first [[lindex $columns $index 0] getBBox]
      if {[$box xMin] < [$first xMax] && [$box xMax] > [$first xMin]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend columns [list $inst]
    } else {
      lset columns $found end+1 $inst
    }
  }
  set keyed [lmap column $columns { list [[[lindex $column 0] getBBox] xMin] [by_y $column] }]
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}
proc box_of {insts} {
  set box [[lindex $insts 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}
set kinds [dict create $cal_macro calibration $bin_macro bin]
proc kind_of {inst} {
  global kinds
  set master [[$inst getMaster] getName]
  return [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : $master}]
}
set group_names {{calibration north} {calibration south} {bin north} {bin south}}
set members [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set half [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax] ? "north" : "south"}]
  dict lappend members "[kind_of $inst] $half" $inst
}
set groups [dict create]
set group_boxes [dict create]
foreach name $group_names {
  if {[dict exists $members $name]} {
    dict set groups $name [columns_of [dict get $members $name]]
    dict set group_boxes $name [box_of [dict get $members $name]]
  }
}
set grouped [expr {[dict size $groups] == 4 && [dict size $members] == 4}]
if {$grouped} {
  set cal_north [dict get $group_boxes {calibration north}]
  set cal_south [dict get $group_boxes {calibration south}]
  set bin_north [dict get $group_boxes {bin north}]
  set bin_south [dict get $group_boxes {bin south}]
}

# orientation
# every bin macro must be R0: the kit's DRC deck flags M2.c1 inside the 2P macro as soon as
# it stands in two orientations in one layout, though each orientation alone is clean
set allowed [dict create calibration {R0 MX} bin {R0}]
set orient_count [dict create]
set turned {}
foreach inst $macros {
  set kind [kind_of $inst]
  set orient [$inst getOrient]
  dict incr orient_count "$kind $orient"
  if {![dict exists $allowed $kind] || $orient ni [dict get $allowed $kind]} {
    lappend turned "[$inst getName] $orient"
  }
}
foreach half {north south} {
  set pair {}
  if {[dict exists $members "calibration $half"]} {
    set pair [lsort [lmap inst [dict get $members "calibration $half"] { $inst getOrient }]]
  }
  if {$pair ne {MX R0}} {
    lappend turned "calibration $half pair [expr {[llength $pair] ? $pair : "missing"}]"
  }
}
set counts [lmap {key count} [lsort -stride 2 -index 0 $orient_count] { list $key $count }]
report macro_orientation [expr {[llength $macros] && ![llength $turned]}] \
  "[join [lmap item $counts { join $item " " }] {, }]; faults: [llength $turned] $turned"

# flush with the corners, except the south-east lower row, which keeps an edge channel
set loose {}
dict for {name columns} $groups {
  lassign $name kind half
  set wanted [expr {$name eq {bin south} ? round($bin_edge_channel * $dbu) : 0}]
  foreach column $columns {
    if {$half eq "north"} {
      set outer [lindex $column end]
      set offset [expr {[$core yMax] - [[$outer getBBox] yMax]}]
    } else {
      set outer [lindex $column 0]
      set offset [expr {[[$outer getBBox] yMin] - [$core yMin]}]
    }
    if {abs($offset - $wanted) > $grid} {
      lappend loose "[$outer getName] $half [format %.3f [um $offset]]"
    }
  }
  if {$kind eq "calibration"} {
    foreach inst [concat {*}$columns] {
      set offset [expr {[[$inst getBBox] xMin] - [$core xMin]}]
      if {abs($offset) > $grid} {
        lappend loose "[$inst getName] west [format %.3f [um $offset]]"
      }
    }
  } else {
    foreach inst [lindex $columns end] {
      set offset [expr {[$core xMax] - [[$inst getBBox] xMax]}]
      if {abs($offset) > $grid} {
        lappend loose "[$inst getName] east [format %.3f [um $offset]]"
      }
    }
  }
}
report macro_flush [expr {$grouped && ![llength $loose]}] \
  "[dict size $groups] of 4 corner groups, bin south row $bin_edge_channel um above the edge, the others on it,\
 off by more than [um $grid] um: [llength $loose] $loose"

# one calibration column per west corner, two bin columns side by side per east corner
set misfits {}
foreach name $group_names {
  if {![dict exists $groups $name]} {
    lappend misfits "$name missing"
    continue
  }
  set columns [dict get $groups $name]
  set wanted [expr {[lindex $name 0] eq "bin" ? 2 : 1}]
  set shape [lmap column $columns { llength $column }]
  if {$shape ne [lrepeat $wanted 2]} {
    lappend misfits "$name columns of $shape"
    continue
  }
  if {$wanted == 2} {
    lassign $columns west east
    set gap [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
    if {abs($gap - round($bin_column_gap * $dbu)) > $grid} {
      lappend misfits "$name columns [format %.3f [um $gap]] um apart"
    }
    foreach lower $west upper $east {
      if {abs([[$lower getBBox] yMin] - [[$upper getBBox] yMin]) > $grid} {
        lappend misfits "$name rows differ at [$lower getName]"
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getId] <= [$inst getId]} continue
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend misfits "[$inst getName] overlaps [$other getName]"
    }
  }
}
set shapes {}
dict for {name box} $group_boxes {
  lassign $box x0 y0 x1 y1
  lappend shapes [format "%s %.2f x %.2f at (%.2f, %.2f)" $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0]]
}
report macro_places [expr {$grouped && ![llength $misfits]}] "[join $shapes {, }]; faults: [llength $misfits] $misfits"

# what the pins of each macro face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set middle [expr {$sum / $count}]
  if {$middle > [$box yMax] - 0.1 * [$box getDY]} {
    return north
  } elseif {$middle < [$box yMin] + 0.1 * [$box getDY]} {
    return south
  }
  return none
}
set pin_edges {R0 south MX north}
set facing {}
foreach inst $macros {
  dict set facing $inst [pin_side $inst]
}

# a calibration macro faces its partner's pins and a bin macro the back of the next one in
# its column; the lowest bin row faces the east middle band in the north-east, where a channel
# and a halo must stay clear, and the core edge in the south-east
set roles [dict create]
dict for {name columns} $groups {
  lassign $name kind half
  foreach column $columns {
    foreach inst $column {
      if {$kind eq "calibration"} {
        dict set roles $inst pins
      } elseif {$inst ne [lindex $column 0]} {
        dict set roles $inst back
      } elseif {$half eq "north"} {
        dict set roles $inst band
      } else {
        dict set roles $inst edge
      }
    }
  }
}
set role_width [dict create pins $cal_channel back $bin_channel band [expr {$bin_channel + $halo}] edge $bin_edge_channel]
set role_text [dict create pins "partner pins at $cal_channel um" back "a bin back at $bin_channel um" \
  band "the east middle band, clear for [expr {$bin_channel + $halo}] um" edge "the core edge at $bin_edge_channel um"]

set astray {}
set strips [dict create]
set reaches [dict create]
set faced [dict create pins 0 back 0 band 0 edge 0]
foreach inst $macros {
  set box [$inst getBBox]
  set side [dict get $facing $inst]
  set role [expr {[dict exists $roles $inst] ? [dict get $roles $inst] : "unknown"}]
  set width [expr {[dict exists $role_width $role] ? round([dict get $role_width $role] * $dbu) : 0}]
  dict set reaches $inst [expr {$role eq "band" ? round($bin_channel * $dbu) : $width}]
  set nearest ""
  set gap 0
  if {$side eq "north"} {
    set gap [expr {[$core yMax] - [$box yMax]}]
  } elseif {$side eq "south"} {
    set gap [expr {[$box yMin] - [$core yMin]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$side eq "none" || $other eq $inst || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    set distance [expr {$side eq "north" ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set nearest $other
      set gap $distance
    }
  }

  set toward [expr {$side eq "north" ? "south" : "north"}]
  if {$side eq "none"} {
    set faces nothing
  } elseif {$nearest eq ""} {
    set faces [format "the core edge at %.2f um" [um $gap]]
  } else {
    set faces [format "%s of %s at %.2f um" [expr {[dict get $facing $nearest] eq $toward ? "pins" : "back"}] \
      [$nearest getName] [um $gap]]
  }
  set exact [expr {abs($gap - $width) <= $grid}]
  switch $role {
    pins {
      set passed [expr {$nearest ne "" && [kind_of $nearest] eq "calibration" && [dict get $facing $nearest] eq $toward && $exact}]
    }
    back {
      set passed [expr {$nearest ne "" && [kind_of $nearest] eq "bin" && [dict get $facing $nearest] eq $side && $exact}]
    }
    band {
      set passed [expr {$gap >= $width}]
    }
    edge {
      set passed [expr {$nearest eq "" && $exact}]
    }
    default {
      set passed 0
    }
  }
  set orient [$inst getOrient]
  set expected [expr {[dict exists $pin_edges $orient] ? [dict get $pin_edges $orient] : "none"}]
  if {!$passed || $side eq "none" || $side ne $expected} {
    set want [expr {[dict exists $role_text $role] ? [dict get $role_text $role] : "a known macro"}]
    lappend astray "[$inst getName] $orient pins $side face $faces, should face $want"
    continue
  }
  dict incr faced $role
  if {$role eq "band"} continue

  # the channel strip in front of the pins
  if {$nearest eq ""} {
    lassign [list [$box xMin] [$box xMax]] x0 x1
    set edge [expr {$side eq "north" ? [$core yMax] : [$core yMin]}]
  } else {
    set other_box [$nearest getBBox]
    set x0 [expr {max([$box xMin], [$other_box xMin])}]
    set x1 [expr {min([$box xMax], [$other_box xMax])}]
    set edge [expr {$side eq "north" ? [$other_box yMin] : [$other_box yMax]}]
  }
  if {$side eq "north"} {
    lassign [list [$box yMax] $edge] y0 y1
  } else {
    lassign [list $edge [$box yMin]] y0 y1
  }
  dict set strips "channel_[um $x0]_[um $y0]" [list $x0 $y0 $x1 $y1]
}
report macro_pins [expr {[llength $macros] && ![llength $astray]}] \
  "facing partner pins [dict get $faced pins], a bin back [dict get $faced back], the east middle band\
 [dict get $faced band], the south core edge [dict get $faced edge]; astray: [llength $astray] $astray"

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

# pin spans between the macro groups and their halos
set span_halo 0
set without_halo 0
foreach inst $macros {
  set box [$inst getHalo]
  if {$box eq "NULL"} {
    incr without_halo
  } else {
    set span_halo [expr {max($span_halo, [$box xMin], [$box yMin], [$box xMax], [$box yMax])}]
  }
}
set spans {}
if {$grouped && !$without_halo && $span_halo > 0} {
  dict set spans west [list [expr {[lindex $cal_south 3] + $span_halo}] [expr {[lindex $cal_north 1] - $span_halo}]]
  dict set spans east [list [expr {[lindex $bin_south 3] + $span_halo}] [expr {[lindex $bin_north 1] - $span_halo}]]
  dict set spans north [list [expr {[lindex $cal_north 2] + $span_halo}] [expr {[lindex $bin_north 0] - $span_halo}]]
  dict set spans south [list [expr {[lindex $cal_south 2] + $span_halo}] [expr {[lindex $bin_south 0] - $span_halo}]]
}

# a port counts at its pin centre, because the pin placer keeps the centre inside a region
# and the last pin of a span can stand out by part of its width
set outside {}
set inside [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [port_side $bterm]
  if {![dict exists $spans $side]} continue
  set box [$bterm getBBox]
  if {$side in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  lassign [dict get $spans $side] low high
  if {$position < $low || $position > $high} {
    lappend outside "[$bterm getName] $side [format %.2f [um $position]]"
  } else {
    dict lappend inside $side [list $position [$bterm getName]]
  }
}

set span_faults {}
if {![dict size $spans]} {
  lappend span_faults "no spans: [dict size $groups] of 4 groups, $without_halo macros without a halo"
}
dict for {side count} $span_ports {
  if {[llength [dict get $inside $side]] != $count} {
    lappend span_faults "$side holds [llength [dict get $inside $side]] not $count"
  }
}
set north_ports [lsort -real -index 0 [dict get $inside north]]
set centre_offset ""
if {[llength $north_ports]} {
  if {[lindex $north_ports 0 1] ne "rx_clk"} {
    lappend span_faults "[lindex $north_ports 0 1] westernmost on the north"
  }
  if {[lindex $north_ports end 1] ne "out_clk"} {
    lappend span_faults "[lindex $north_ports end 1] easternmost on the north"
  }
  lassign [dict get $spans north] low high
  set found [lsearch -index 1 -exact -inline $north_ports core_clk]
  if {$found eq ""} {
    lappend span_faults "core_clk not on the north span"
  } else {
    set centre_offset [expr {[lindex $found 0] - ($low + $high) / 2.0}]
    if {abs($centre_offset) > 0.1 * ($high - $low)} {
      lappend span_faults "core_clk [format %.2f [um $centre_offset]] um off the middle"
    }
  }
}
set figures {}
dict for {side span} $spans {
  lassign $span low high
  lappend figures [format "%s %.2f to %.2f um %d ports" $side [um $low] [um $high] [llength [dict get $inside $side]]]
}
if {[llength $north_ports]} {
  lappend figures "north from [lindex $north_ports 0 1] to [lindex $north_ports end 1]"
}
if {$centre_offset ne ""} {
  lassign [dict get $spans north] low high
  lappend figures [format "core_clk %.2f um from the middle (limit %.2f)" [um $centre_offset] [um [expr {0.1 * ($high - $low)}]]]
}
report pin_spans [expr {![llength $outside] && ![llength $span_faults]}] \
  "[join $figures {, }]; outside: [llength $outside] [lrange $outside 0 9]; faults: [llength $span_faults] $span_faults"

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
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
report scan_flops [expr {$scan > 0 && $plain == 0}] "$scan scan flip-flops, $plain plain ones, spares left out"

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

# read data registers within the width of the channel their macro pin faces, or of a bin
# channel where the pins face the east middle band
set stray_reads {}
set reads 0
foreach inst $macros {
  set reach [dict get $reaches $inst]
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
if {$grouped} {
  set cal_right [expr {max([lindex $cal_north 2], [lindex $cal_south 2])}]
  set bin_left [expr {min([lindex $bin_north 0], [lindex $bin_south 0])}]
  dict set regions west_middle [list [$core xMin] [lindex $cal_south 3] $cal_right [lindex $cal_north 1]]
  dict set regions centre [list $cal_right [$core yMin] $bin_left [$core yMax]]
  dict set regions east_middle [list $bin_left [lindex $bin_south 3] [$core xMax] [lindex $bin_north 1]]
}
set regions [dict merge $regions $strips]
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
report densities [expr {$grouped && ![llength $dense]}] \
  "limit $density_limit[expr {$grouped ? "" : ", no middle regions without the four groups"}]: [join $figures {, }]"

# spare islands
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set islands [dict create]
set kind_of_spare [dict create]
set spare_faults {}
foreach inst $spares {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]{3})_([a-z]+[0-9]*)_(0|[1-9][0-9]*)$} $name -> number kind index]
      || ![dict exists $spare_mix $kind] || $index >= [lindex [dict get $spare_mix $kind] 1]} {
    lappend spare_faults "$name unknown"
    continue
  }
  dict set islands $number ${kind}_$index $inst
  dict set kind_of_spare $inst $kind
}
dict for {number members} $islands {
  dict for {kind figures} $spare_mix {
    lassign $figures master count
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $members ${kind}_$index]} {
        lappend spare_faults "spare_${number}_${kind}_$index missing"
      } elseif {[[[dict get $members ${kind}_$index] getMaster] getName] ne $master} {
        set inst [dict get $members ${kind}_$index]
        lappend spare_faults "[$inst getName] is [[$inst getMaster] getName], not $master"
      }
    }
  }
}
set numbers [lsort [dict keys $islands]]
lassign $island_range fewest most
report spare_islands [expr {[dict size $islands] >= $fewest && [dict size $islands] <= $most && ![llength $spare_faults]}] \
  "[dict size $islands] islands (aim $fewest to $most[expr {[llength $numbers] ? ", numbered [lindex $numbers 0] to [lindex $numbers end]" : ""}]),\
 [llength $spares] cells; faults: [llength $spare_faults] [lrange $spare_faults 0 4]"

# spare ties, clocks and resets
proc tied {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
proc loads_of {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}
proc tree_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $root]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set root [$input getNet]
  }
  set root_of($net) $root
  return $root
}

set registers {}
foreach inst $cells {
  if {![string match spare_* [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set reset_roots [dict create]
foreach inst $registers {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [tied [$iterm getNet]]} continue
  dict set reset_roots [tree_root [$iterm getNet]] 1
}

set tie_faults {}
set tie_nets 0
set widest 0
set on_trees 0
set used_inputs 0
dict for {number members} $islands {
  set own_ties [dict create]
  dict for {role inst} $members {
    if {[string match tielo_* $role]} {
      set net [[$inst findITerm L_LO] getNet]
      if {$net ne "NULL"} {
        dict set own_ties $net 1
      }
    }
  }
  # a used spare's inputs have left the tie
  set expected $tied_inputs
  dict for {role inst} $members {
    if {[$inst getName] ni $used_spares} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![dict exists $own_ties [$iterm getNet]])} {
        incr expected -1
        incr used_inputs
      }
      if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [loads_of [$iterm getNet]] == 0)} {
        lappend tie_faults "[$inst getName] is named as used but drives nothing"
      }
    }
  }
  dict for {role inst} $members {
    if {![string match tielo_* $role]} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL"} continue
    incr tie_nets
    set widest [expr {max($widest, [loads_of $net])}]
    if {[loads_of $net] != $expected} {
      lappend tie_faults "[$net getName] fanout [loads_of $net], $expected expected"
    }
    foreach load [$net getITerms] {
      if {[lsearch -exact [dict values $members] [$load getInst]] < 0} {
        lappend tie_faults "[$net getName] drives [[$load getInst] getName] outside island $number"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend tie_faults "[$net getName] drives a port"
    }
  }
  dict for {role inst} $members {
    if {[string match tielo_* $role] || [$inst getName] in $used_spares} continue
    set flop [string match flop_* $role]
    set gate [string match cgate_* $role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getMTerm]
      set pin_name "[$inst getName] [$pin getName]"
      set net [$iterm getNet]
      if {$gate && [$iterm isOutputSignal]} {
        # the island's clock gate clocks its two flops and nothing else
        set loads [expr {$net eq "NULL" ? {} : [lsort [lmap load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          list [[$load getInst] getName]/[[$load getMTerm] getName]}]]}]
        set wanted [lsort [list spare_${number}_flop_0/CLK spare_${number}_flop_1/CLK]]
        if {$loads ne $wanted || [llength [$net getBTerms]]} {
          lappend tie_faults "$pin_name clocks [llength $loads] pins, not the island's two flops"
        }
      } elseif {$gate && [$pin getName] eq "CLK"} {
        set port [expr {$net eq "NULL" ? "" : [clock_port $net]}]
        if {![dict exists $domains $port]} {
          lappend tie_faults "$pin_name on [expr {$net eq "NULL" ? "no net" : [$net getName]}], from no clock port"
        } else {
          incr on_trees
        }
      } elseif {[$iterm isOutputSignal] || [string match diode_* $role]} {
        if {$net ne "NULL" && [loads_of $net] > 0} {
          lappend tie_faults "$pin_name drives [$net getName]"
        }
      } elseif {$flop && [$pin getName] eq "CLK"} {
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || [[$driver getInst] getName] ne "spare_${number}_cgate_0"} {
          lappend tie_faults "$pin_name on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not the island's clock gate"
        } else {
          incr on_trees
        }
      } elseif {$flop && [$pin getName] eq "RESET_B"} {
        if {$net eq "NULL" || [tied $net] || ![dict exists $reset_roots [tree_root $net]]} {
          lappend tie_faults "$pin_name on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a reset tree"
        } else {
          incr on_trees
        }
      } elseif {$net eq "NULL" || ![dict exists $own_ties $net]} {
        lappend tie_faults "$pin_name on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie of island $number"
      }
    }
  }
}
set used_found [llength [lmap name $used_spares {if {[$block findInst $name] eq "NULL"} continue; set name}]]
if {$used_found != [llength $used_spares]} {
  lappend tie_faults "[expr {[llength $used_spares] - $used_found}] used spares not in the layout"
}
report spare_ties [expr {[dict size $islands] && ![llength $tie_faults]}] \
  "$tie_nets tie nets, fanout at most $widest ($tied_inputs expected), $on_trees clock and reset pins on their\
 trees (flops through their island's gate), other outputs open; [llength $used_spares] spares used, $used_inputs of their inputs rewired;\
 faults: [llength $tie_faults] [lrange $tie_faults 0 4]"

# spare cells within reach of every register, counted cell by cell from bins of the reach's size
set reach [expr {round($spare_reach * $dbu)}]
set needed 0
set needs [dict create]
dict for {kind figures} $spare_mix {
  if {[lindex $figures 2] > 0} {
    dict set needs $kind [lindex $figures 2]
    incr needed [lindex $figures 2]
  }
}
array set spare_bin {}
dict for {inst kind} $kind_of_spare {
  if {![dict exists $needs $kind]} continue
  lassign [centre $inst] x y
  lappend spare_bin([expr {$x / $reach}],[expr {$y / $reach}]) $x $y $kind
}
set short 0
set worst_missing 0
set worst ""
foreach inst $registers {
  lassign [centre $inst] x y
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  set found [dict create]
  set missing $needed
  foreach bin [list $column,$row [expr {$column - 1}],$row [expr {$column + 1}],$row \
      $column,[expr {$row - 1}] $column,[expr {$row + 1}] [expr {$column - 1}],[expr {$row - 1}] \
      [expr {$column + 1}],[expr {$row - 1}] [expr {$column - 1}],[expr {$row + 1}] [expr {$column + 1}],[expr {$row + 1}]] {
    if {![info exists spare_bin($bin)]} continue
    foreach {spare_x spare_y kind} $spare_bin($bin) {
      if {abs($spare_x - $x) + abs($spare_y - $y) > $reach} continue
      dict incr found $kind
      if {[dict get $found $kind] <= [dict get $needs $kind]} {
        incr missing -1
      }
    }
    if {$missing == 0} break
  }
  if {$missing > 0} {
    incr short
    if {$missing > $worst_missing} {
      set worst_missing $missing
      set lacks {}
      dict for {kind count} $needs {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have < $count} {
          lappend lacks "$kind $have of $count"
        }
      }
      set worst [format "%s at (%.1f, %.1f) has %s" [$inst getName] [um $x] [um $y] [join $lacks {, }]]
    }
  }
}
report spare_reach [expr {[llength $registers] && [dict size $islands] && $short == 0}] \
  "[llength $registers] registers, each with [join [lmap {kind count} $needs { list $count $kind }] {, }] spares\
 within $spare_reach um; short: $short[expr {$short ? ", worst $worst" : ""}]"

# spares in the rows, clear of the macros and their halos, and fixed
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set keep [expr {round($halo * $dbu)}]
set in_halo {}
set off_rows {}
set loose_spares {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $keep && [$box xMin] < [$zone xMax] + $keep
        && [$box yMax] > [$zone yMin] - $keep && [$box yMin] < [$zone yMax] + $keep} {
      lappend in_halo "[$inst getName] [$macro getName]"
      break
    }
  }
  set inside 0
  if {[dict exists $row_spans [$box yMin]]} {
    foreach span [dict get $row_spans [$box yMin]] {
      lassign $span x0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    lappend off_rows [format "%s (%.2f, %.2f)" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
  }
  if {![$inst isFixed]} {
    lappend loose_spares [$inst getName]
  }
}
report spare_halos [expr {[llength $spares] && ![llength $in_halo] && ![llength $off_rows] && ![llength $loose_spares]}] \
  "[llength $spares] spares; in a macro or its $halo um halo: [llength $in_halo] [lrange $in_halo 0 2];\
 off the rows: [llength $off_rows] [lrange $off_rows 0 2]; not fixed: [llength $loose_spares] [lrange $loose_spares 0 2]"

# spares of the final layout where placement left them
# The final DEF is read as text, and only up to the end of its components: the spares' places
# are all that is needed, and the routed DEF is several times the size of the placed one.
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
if {[llength $items] && "spare_places" ni $items} {
} elseif {$final_def_path eq ""} {
  puts [format "%s %-20s %s" SKIP spare_places \
    "no final DEF given (CHECK_FINAL_DEF), so spares are not compared; not counted as a pass or a failure"]
  lappend skipped spare_places
} elseif {![file readable $final_def_path]} {
  report spare_places 0 "no readable final DEF at $final_def_path"
} else {
  set final [open $final_def_path]
  set final_units ""
  set section ""
  set statement ""
  set declared -1
  set parsed 0
  set final_spares [dict create]
  set unparsed {}
  while {[gets $final line] >= 0} {
    if {$section eq ""} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $line -> final_units
      if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
        set section components
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section done
      break
    }
    append statement " " $line
    if {![string match "*;" [string trimright $statement]]} continue
    incr parsed
    if {[regexp {^\s*-\s+(spare_\S*)\s+(\S+)(.*);\s*$} $statement -> name master rest]} {
      if {[regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*([NSEW]|F[NSEW])\M} $rest -> x y orient]} {
        dict set final_spares $name [list $master $x $y [dict get $def_orients $orient]]
      } else {
        lappend unparsed $name
      }
    } elseif {![regexp {^\s*-\s+\S+\s+\S+} $statement]} {
      lappend unparsed [string range [string trim $statement] 0 40]
    }
    set statement ""
  }
  close $final

  set moved {}
  if {$section ne "done" || $final_units eq "" || $parsed != $declared} {
    lappend moved "components unread: [expr {$section eq "done" ? "$parsed of $declared" : "no complete section"}], units '$final_units'"
  } else {
    foreach inst $spares {
      set name [$inst getName]
      set box [$inst getBBox]
      set here [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
      if {![dict exists $final_spares $name]} {
        lappend moved "$name missing"
        continue
      }
      lassign [dict get $final_spares $name] master x y orient
      set there [list $master [expr {round($x * double($dbu) / $final_units)}] [expr {round($y * double($dbu) / $final_units)}] $orient]
      if {$there ne $here} {
        lappend moved [format "%s %s (%.2f, %.2f) %s, placed %s (%.2f, %.2f) %s" $name $master [um [lindex $there 1]] \
          [um [lindex $there 2]] $orient [lindex $here 0] [um [lindex $here 1]] [um [lindex $here 2]] [lindex $here 3]]
      }
    }
    foreach name [dict keys $final_spares] {
      if {[$block findInst $name] eq "NULL"} {
        lappend moved "$name not placed"
      }
    }
  }
  foreach name $unparsed {
    lappend moved "unplaced or unparsed '$name'"
  }
  report spare_places [expr {[llength $spares] && ![llength $moved]}] \
    "[dict size $final_spares] spares in [file tail $final_def_path], [llength $spares] placed;\
 changed, missing or extra: [llength $moved] [lrange $moved 0 2]"
}

# metal revision pairs
set pairs [dict create]
set revision_faults {}
foreach inst $revision_cells {
  if {![regexp {g_bit\\?\[([0-7])\\?\]\.u_bit\.u_tie_(high|low)$} [$inst getName] -> bit level]} {
    lappend revision_faults "[$inst getName] unknown"
    continue
  }
  dict set pairs $bit $level $inst
}
set value 0
set spread 0
set load_distance 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    lappend revision_faults "bit $bit pair incomplete"
    continue
  }
  set driving {}
  foreach level {high low} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
    set inst [dict get $pairs $bit $level]
    if {[[$inst getMaster] getName] ne $master} {
      lappend revision_faults "[$inst getName] is [[$inst getMaster] getName]"
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [loads_of $net]}]
    if {$loads == 1} {
      lappend driving $level $inst $net
    } elseif {$loads > 1} {
      lappend revision_faults "bit $bit $level drives $loads loads"
    }
  }
  lassign [centre [dict get $pairs $bit high]] x0 y0
  lassign [centre [dict get $pairs $bit low]] x1 y1
  set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set spread [expr {max($spread, $distance)}]
  if {$distance > $pair_spread} {
    lappend revision_faults [format "bit %d pair %.2f um apart" $bit $distance]
  }
  if {[llength $driving] != 3} {
    lappend revision_faults "bit $bit has [expr {[llength $driving] / 3}] driving cells"
    continue
  }
  lassign $driving level inst net
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set load $iterm
    }
  }
  if {$load eq "" || [regexp {^sg13g2_(s?df|tie)} [[[$load getInst] getMaster] getName]]} {
    lappend revision_faults "bit $bit [$net getName] loads no gate"
    continue
  }
  lassign [centre $inst] x0 y0
  lassign [centre [$load getInst]] x1 y1
  set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set load_distance [expr {max($load_distance, $distance)}]
  if {$distance > $revision_reach} {
    lappend revision_faults [format "bit %d %.2f um from %s" $bit $distance [[$load getInst] getName]]
  }
  if {$level eq "high"} {
    set value [expr {$value | (1 << $bit)}]
  }
}
set read [format 0x%02X $value]
report revision_pairs [expr {[llength $revision_cells] == 16 && ![llength $revision_faults] && $value == $revision_value}] \
  [format "%d cells, value read %s (expected %s), pairs at most %.2f um apart (limit %.1f), loads at most %.2f um\
 away (limit %.1f); faults: %d %s" [llength $revision_cells] $read $revision_value $spread $pair_spread \
    $load_distance $revision_reach [llength $revision_faults] [lrange $revision_faults 0 4]]

set skip_note [expr {[llength $skipped] ? ", [llength $skipped] skipped ($skipped)" : ""}]
puts [expr {$failures ? "floorplan check: $failures failed$skip_note" : "floorplan check: all passed$skip_note"}]
exit [expr {$failures ? 1 : 0}]
