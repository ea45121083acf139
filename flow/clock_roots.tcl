set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set top_row [expr {[$core yMax] - $row_height}]

# each clock mux goes to the top row under its clock pin, so that its tree starts at the pin;
# the core's root gate and the stop synchronizer that enables it go in the rows below
foreach mux [$block getInsts] {
  if {![string match u_*_clock_mux.u_mux [$mux getName]]} continue
  set port [lindex [[[$mux findITerm A0] getNet] getBTerms] 0]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  $mux setLocation $x $top_row
  $mux setPlacementStatus PLACED
  puts "clock roots: [$mux getName] under [$port getName]"

  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]
        || ![string match u_core_clock_root.* [$gate getName]]} continue
    $gate setLocation $x [expr {$top_row - $row_height}]
    $gate setPlacementStatus PLACED
    puts "clock roots: [$gate getName] under [$port getName]"
  }
}

set row [expr {$top_row - 2 * $row_height}]
foreach flop [$block getInsts] {
  if {![string match u_core_clock_root.u_stop_sync.* [$flop getName]]
      || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
  set gate [$block findInst u_core_clock_root.u_root_gate.u_gate]
  $flop setLocation [[$gate getBBox] xMin] $row
  $flop setPlacementStatus PLACED
  set row [expr {$row - $row_height}]
}

detailed_placement

# the roots are held while the tree is built, and freed again once it stands (clock_tree_done.tcl)
foreach inst [$block getInsts] {
  if {[string match u_*_clock_mux.u_mux [$inst getName]] || [$inst getName] eq "u_core_clock_root.u_root_gate.u_gate"} {
    $inst setDoNotTouch 1
  }
}
