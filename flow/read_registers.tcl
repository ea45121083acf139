# each flip-flop on a macro's read data is moved in front of the pin that drives it, just
# outside the halo, because the macros' clock-to-output leaves about 0.5 ns for that wire;
# detailed placement then legalizes it among its neighbours
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(42.0 * $dbu)}]

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
      if {[$pin xMin] > $middle} {
        set x [expr {[$box xMax] + $clearance}]
      } else {
        set x [expr {[$box xMin] - $clearance - [[$flop getMaster] getWidth]}]
      }
      $flop setLocation $x [$pin yMin]
      incr moved
    }
  }
}
puts "read registers: $moved flip-flops moved to their macro pins"
