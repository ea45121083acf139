set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set halo 40.0
set cal_channel 180.0
set bin_channel 200.0
set bin_edge_channel 100.0
set bin_column_gap 80.0

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# No macro is turned by a quarter. R0 faces the pins (the south edge of the LEF) south and MX
# north. The kit's DRC deck flags M2.c1 inside the 2P macro's row decoder wherever the 2P
# macro stands in two orientations in one layout, though each orientation alone is clean,
# so every bin memory is R0; the calibration memories pair R0 with MX.
proc place_macro_at {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# a pair whose lower macro stands at y: MX below, the channel, R0 above
proc place_pair {lower upper x y height channel} {
  place_macro_at $lower $x $y MX
  place_macro_at $upper $x [expr {$y + $height + $channel}] R0
}

# calibration memories: a face-to-face pair flush with the west edge in the north-west
# and one in the south-west corner; the channel runs east-west between the pin edges
set cal_macros [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set cal_master [[lindex $cal_macros 0] getMaster]
set cal_width [expr {[$cal_master getWidth] / double($dbu)}]
set cal_height [expr {[$cal_master getHeight] / double($dbu)}]
set cal_pair_height [expr {2 * $cal_height + $cal_channel}]
foreach {upper lower} $cal_macros y [list [expr {$core_top - $cal_pair_height}] $core_bottom] {
  place_pair $lower $upper $core_left $y $cal_height $cal_channel
}

# bin memories: banks 0 to 3 in the north-east corner, 4 to 7 in the south-east, in two rows
# of two, all facing south. In the north-east the lower row faces the middle band; in the
# south-east a channel along the core edge serves the lower row. The gap between the two
# columns is the only way north for the eastern half of the channels, since the macros
# block Metal2 to Metal4: at one halo (40 um) it held half the tracks that those nets need.
set bin_macros [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
set bin_master [[lindex $bin_macros 0] getMaster]
set bin_width [expr {[$bin_master getWidth] / double($dbu)}]
set bin_height [expr {[$bin_master getHeight] / double($dbu)}]
set bin_group_left [expr {$core_right - 2 * $bin_width - $bin_column_gap}]
set columns [list $bin_group_left [expr {$bin_group_left + $bin_width + $bin_column_gap}]]
set north_rows [list [expr {$core_top - $bin_height}] [expr {$core_top - 2 * $bin_height - $bin_channel}]]
set south_rows [list [expr {$core_bottom + $bin_edge_channel + $bin_height + $bin_channel}] \
  [expr {$core_bottom + $bin_edge_channel}]]
foreach {upper lower} $bin_macros x [concat $columns $columns] rows [list $north_rows $north_rows $south_rows $south_rows] {
  place_macro_at $upper $x [lindex $rows 0] R0
  place_macro_at $lower $x [lindex $rows 1] R0
}

# halos: no cell within 40 um of a macro
foreach inst [concat $cal_macros $bin_macros] {
  set box [$inst getBBox]
  set keep [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $keep $keep $keep $keep
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keep, [$core xMin])}] [expr {max([$box yMin] - $keep, [$core yMin])}] \
    [expr {min([$box xMax] + $keep, [$core xMax])}] [expr {min([$box yMax] + $keep, [$core yMax])}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Every signal pin keeps its place, layer and size of release 1.3, so that the chip sees the
# same abstract at the pins; the sides and spans they follow are checked by the floorplan check.
source [file join [file dirname [info script]] pin_places.tcl]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
