# each revision pair goes beside the read multiplexer gate that its bit feeds: the connected
# cell next to the gate, the other cell next to it
set block [ord::get_db_block]
set pairs 0
foreach high [$block getInsts] {
  if {![string match u_apb_regs.u_revision.*.u_tie_high [$high getName]]} continue
  set low [$block findInst [string range [$high getName] 0 end-4]low]
  set used {}
  foreach cell [list $high $low] {
    set net [[lindex [$cell getITerms] [lsearch -exact [lmap iterm [$cell getITerms] {$iterm isOutputSignal}] 1]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set used [list $cell [$iterm getInst]] }
    }
  }
  if {$used eq {}} {
    error "revision places: no read multiplexer gate for [$high getName]"
  }
  lassign $used cell gate
  set other [expr {$cell eq $high ? $low : $high}]
  lassign [$gate getLocation] x y
  set x [expr {$x - [[$cell getMaster] getWidth]}]
  $cell setLocation $x $y
  $other setLocation [expr {$x - [[$other getMaster] getWidth]}] $y
  $cell setPlacementStatus PLACED
  $other setPlacementStatus PLACED
  incr pairs
}
if {$pairs != 8} {
  error "revision places: $pairs pairs, 8 expected"
}
puts "revision places: 8 pairs beside the read multiplexer"
