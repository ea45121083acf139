set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set fanout 8

# scan_en is constant in both modes, so repair buffers it for fanout alone, up to 37 levels deep;
# the tree is built here instead, balanced, each buffer with at most 8 loads that lie together
proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of equal count by place: halves along the longer side, in proportion to the groups
# that each half must hold
proc split_loads {loads parts} {
  if {$parts <= 1} {
    return [list $loads]
  }
  set keyed [lmap iterm $loads { list {*}[location $iterm] $iterm }]
  set xs [lmap item $keyed { lindex $item 0 }]
  set ys [lmap item $keyed { lindex $item 1 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $along $keyed] { lindex $item 2 }]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_loads [lrange $sorted $cut end] [expr {$parts - $first}]]
}

proc drive {loads master} {
  upvar #0 scan_enable_count count
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_enable_buffer_$count]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_enable_$count]
  incr count
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [$buffer findITerm A]
}

# the pins behind the buffers and inverter pairs that placement put on scan_en; a pin that takes
# the inverted enable would need a tree of its own
set loads {}
set earlier {}
set frontier [list [list $enable 0]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        lappend earlier $inst
        lappend next [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv* $master]} {
        lappend earlier $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {$inverted} {
        error "scan enable: [$inst getName] takes the inverted enable"
      } else {
        lappend loads $iterm
      }
    }
  }
  set frontier $next
}
foreach inst $earlier {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# from the pins up: each level groups the inputs of the one below by place; the higher levels span
# ever more of the die, so they get stronger cells
set ::scan_enable_count 0
set inputs $loads
set depth 0
while {$depth == 0 || [llength $inputs] > 1} {
  set master [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($depth, 3)}]]
  set groups [split_loads $inputs [expr {([llength $inputs] + $fanout - 1) / $fanout}]]
  set inputs [lmap group $groups { drive $group $master }]
  incr depth
}
[lindex $inputs 0] connect $enable
puts "scan enable: [llength $earlier] buffers and inverters removed, [llength $loads] loads under\
 $::scan_enable_count buffers in $depth levels"
