# each flip-flop on a macro's read data is moved in front of the pin that drives it, just
# outside the halo, because the macros' clock-to-output leaves about 0.5 ns for that wire;
# detailed placement then legalizes it among its neighbours. The pins lie on the macro's
# south edge in R0 and on its north edge in MX. Before global placement they are held there,
# so that the placer builds the read logic around them instead of buffering long wires to the
# macro; after it they are freed for legalization.
set status [expr {[info exists ::read_register_status] ? $::read_register_status : "PLACED"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(42.0 * $dbu)}]

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      set master [$flop getMaster]
      if {![string match sg13g2_*df* [$master getName]]} continue
      if {[$pin yMin] > $middle} {
        set y [expr {[$box yMax] + $clearance}]
      } else {
        set y [expr {[$box yMin] - $clearance - [$master getHeight]}]
      }
      $flop setLocation [$pin xMin] $y
      $flop setPlacementStatus $status
      incr moved
    }
  }
}
puts "read registers: $moved flip-flops moved to their macro pins"
