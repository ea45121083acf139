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
# the two bin pairs of a corner stand back to back, one halo apart
set bin_pair_gap 40.0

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

# a macro is turned upright with its pins (the bottom edge of the LEF) towards its channel:
# R90 turns them east, MXR90 west
proc place_upright {inst x y pins_east} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient [expr {$pins_east ? "R90" : "MXR90"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# calibration memories: a face-to-face pair in the north-west and one in the south-west corner
set cal_macros [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set cal_master [[lindex $cal_macros 0] getMaster]
set cal_width [expr {[$cal_master getHeight] / double($dbu)}]
set cal_height [expr {[$cal_master getWidth] / double($dbu)}]
set cal_rows [list [expr {$core_top - $cal_height}] $core_bottom]
foreach {west east} $cal_macros row $cal_rows {
  place_upright $west $core_left $row 1
  place_upright $east [expr {$core_left + $cal_width + $cal_channel}] $row 0
}

# bin memories: banks 0 to 3 in the north-east corner, 4 to 7 in the south-east, two pairs each
set bin_macros [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
set bin_master [[lindex $bin_macros 0] getMaster]
set bin_width [expr {[$bin_master getHeight] / double($dbu)}]
set bin_height [expr {[$bin_master getWidth] / double($dbu)}]
set pair_width [expr {2 * $bin_width + $bin_channel}]
set bin_group_left [expr {$core_right - 2 * $pair_width - $bin_pair_gap}]
set inner $bin_group_left
set outer [expr {$bin_group_left + $pair_width + $bin_pair_gap}]
foreach {first second third fourth} $bin_macros row [list [expr {$core_top - $bin_height}] $core_bottom] {
  place_upright $first $inner $row 1
  place_upright $second [expr {$inner + $bin_width + $bin_channel}] $row 0
  place_upright $third $outer $row 1
  place_upright $fourth [expr {$outer + $bin_width + $bin_channel}] $row 0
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

# free spans of the edges between the macro groups and their halos
set north_west [expr {$core_left + 2 * $cal_width + $cal_channel + $halo}]
set north_east [expr {$bin_group_left - $halo}]
set north_middle [expr {($north_west + $north_east) / 2}]
set west_low [expr {$core_bottom + $cal_height + $halo}]
set west_high [expr {$core_top - $cal_height - $halo}]
set east_low [expr {$core_bottom + $bin_height + $halo}]
set east_high [expr {$core_top - $bin_height - $halo}]

# pixel stream west, event stream east
set_io_pin_constraint -pin_names {px_data[*] px_sof px_valid px_ready} -region left:$west_low-$west_high
set_io_pin_constraint -pin_names {evt_data[*] evt_valid evt_ready} -region right:$east_low-$east_high

# north: rx_clk at the west end, out_clk at the east end, core_clk in the middle, apb around it
set_io_pin_constraint -pin_names rx_clk -region top:$north_west-[expr {$north_west + 20}]
set_io_pin_constraint -pin_names out_clk -region top:[expr {$north_east - 20}]-$north_east
set_io_pin_constraint -pin_names core_clk -region top:[expr {$north_middle - 5}]-[expr {$north_middle + 5}]
set_io_pin_constraint -pin_names {apb_* apb_clk scan_clk frame_trigger core_rst_n rx_rst_n out_rst_n apb_rst_n} \
  -region top:[expr {$north_west + 40}]-[expr {$north_east - 40}]

# scan south
set_io_pin_constraint -pin_names {scan_mode scan_en scan_in[*] scan_out[*]} -region bottom:$north_west-$north_east

place_pins -hor_layers Metal3 -ver_layers Metal2
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus FIRM
  }
}
