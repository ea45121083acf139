# Clock nets above the leaves are routed at twice the minimum spacing, and the long ones among
# them at twice the width as well. The builder gives its double-spacing rule to the levels it
# builds; the nets from the clock ports through the muxes and the root gate, and any level it
# left out, get the same rule here. A net that reaches a register or macro clock pin is a leaf
# and keeps the default rule.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk_length $::env(CPR_CLOCK_TRUNK_LENGTH)

set spacing_rule ""
foreach rule [$block getNonDefaultRules] {
  if {[string match CTS_NDR* [$rule getName]]} {
    set spacing_rule [$rule getName]
  }
}
if {$spacing_rule eq ""} {
  create_ndr -name clock_spacing -spacing {Metal1:TopMetal1 *2}
  set spacing_rule clock_spacing
}
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {Metal1:TopMetal1 *2} -spacing {Metal1:TopMetal1 *2}
}

proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|sdf)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [clock_leaf $net]} continue
  set box [$net getTermBBox]
  set span [expr {([$box getDX] + [$box getDY]) / double($dbu)}]
  set rule [expr {$span > $trunk_length ? "clock_trunk" : $spacing_rule}]
  assign_ndr -ndr $rule -net [$net getName]
  dict incr counts $rule
}
dict for {rule count} $counts {
  puts "clock rules: $count nets above the leaves get $rule"
}
