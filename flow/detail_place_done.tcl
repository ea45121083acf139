set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalization parts the cells of a revision pair, so each pair is set again side by side in
# the nearest gap of the legal placement around its read multiplexer gate.
set window [expr {round(60.0 * $dbu)}]
set pairs {}
foreach high [$block getInsts] {
  if {![string match u_apb_regs.u_revision.*.u_tie_high [$high getName]]} continue
  set low [$block findInst [string range [$high getName] 0 end-4]low]
  foreach cell [list $high $low] {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pairs [list $cell [expr {$cell eq $high ? $low : $high}] [$load getInst]]
        }
      }
    }
  }
}
if {[llength $pairs] != 8} {
  error "revision places: [llength $pairs] pairs with a read multiplexer gate, 8 expected"
}

foreach pair $pairs {
  lassign $pair used other gate
  set gate_box [$gate getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set gate_y [$gate_box yMin]
  set width [expr {[[$used getMaster] getWidth] + [[$other getMaster] getWidth]}]

  set taken {}
  foreach inst [$block getInsts] {
    if {$inst eq $used || $inst eq $other} continue
    set box [$inst getBBox]
    if {[$box xMax] < $gate_x - $window || [$box xMin] > $gate_x + $window
        || [$box yMax] < $gate_y - $window || [$box yMin] > $gate_y + $window} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $gate_y) > $window} continue
    set site [[$row getSite] getWidth]
    set spans {}
    foreach box $taken {
      lassign $box left bottom right top
      if {$top <= [$row_box yMin] || $bottom >= [$row_box yMax]} continue
      lappend spans [list $left $right]
    }
    set from [expr {max([$row_box xMin], $gate_x - $window)}]
    set limit [expr {min([$row_box xMax], $gate_x + $window)}]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $limit $limit]]] {
      lassign $span left right
      set start [expr {[$row_box xMin] + (($from - [$row_box xMin] + $site - 1) / $site) * $site}]
      if {$left - $start >= $width} {
        set x [expr {min(max($gate_x - $width / 2, $start), $left - $width)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        if {$x >= $start} {
          set distance [expr {abs($x + $width / 2 - $gate_x) + abs([$row_box yMin] - $gate_y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $row]
          }
        }
      }
      set from [expr {max($from, $right)}]
    }
  }
  if {$best eq {}} {
    error "revision places: no gap for the pair of [$used getName] near [$gate getName]"
  }
  lassign $best distance x row
  set y [[$row getBBox] yMin]
  foreach cell [list $used $other] {
    $cell setPlacementStatus PLACED
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}
check_placement -verbose
puts "revision places: 8 pairs side by side beside the read multiplexer"

# Spares and revision cells are locked once legal, so that no later placement moves them: a
# metal-only revision needs every spare where the base layers put it.
set locked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match u_apb_regs.u_revision.* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "spares: $locked spare and revision cells locked"
