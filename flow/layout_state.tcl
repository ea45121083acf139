# cells and wires of the block, to tell what a repair or revision changed
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc wire_state {} {
  set state {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set state [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $state
}
