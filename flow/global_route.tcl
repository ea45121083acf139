# Metal2 and Metal3 keep a share of their tracks for pin access and the detailed router. With
# 0.65 and 0.5 the global route ran 4,400 tracks over that capacity, in the channels beside the
# calibration memories, where no route can go round.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Long reset nets get twice the spacing. A reset net that leaves a bin channel between the
# macro columns has no row to stand a buffer in for 300 um, among the densest wires of the
# block, and the router's estimate had a neighbour's switching move one by 0.77 of the supply.
set block [ord::get_db_block]
if {[$block findNonDefaultRule reset_spacing] eq "NULL"} {
  create_ndr -name reset_spacing -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
}
set reset_nets {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $reset_nets [$net getName]]} {
      dict set reset_nets [$net getName] $net
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}
set spaced 0
dict for {name net} $reset_nets {
  set box [$net getTermBBox]
  if {[$box getDX] + [$box getDY] > 200 * [$block getDbUnitsPerMicron]} {
    assign_ndr -ndr reset_spacing -net $name
    incr spaced
  }
}
puts "reset nets: $spaced of [dict size $reset_nets] longer than 200 um get double spacing"
