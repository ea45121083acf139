source $::env(SCRIPTS_DIR)/util.tcl

# Metal revision of a routed database: each ID revision bit whose value changes has its wire
# moved to the other cell of its pair, the clock gate of the island REVISION_ISLAND (if given)
# takes its enable from the island's spare inverter, whose input stays on the tie-low, and only
# the moved nets are routed again. The base layers stay as they are.
set input $::env(REVISION_INPUT)
set output_dir $::env(RESULTS_DIR)
set report_file $::env(REPORTS_DIR)/revision.rpt
set revision [scan $::env(REVISION) %x]
set island ""
if {[info exists ::env(REVISION_ISLAND)]} {
  set island $::env(REVISION_ISLAND)
}
file mkdir $output_dir $::env(REPORTS_DIR)
file delete -force $report_file

read_db $input
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

proc connections {} {
  set state {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set state "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $state
}

source [file join [file dirname [info script]] layout_state.tcl]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision: [$inst getName] has no output"
}

# the pair of each bit, and the cell its read multiplexer gate is on
proc bit_pair {bit} {
  set prefix "u_apb_regs.u_revision.g_bit\\\[$bit\\\].u_bit"
  set high [$::block findInst $prefix.u_tie_high]
  set low [$::block findInst $prefix.u_tie_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision: no cell pair for bit $bit"
  }
  set used {}
  foreach cell [list $high $low] {
    set net [[output_of $cell] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      lappend used $cell
    }
  }
  if {[llength $used] != 1} {
    error "revision: bit $bit drives its gate from [llength $used] cells, one expected"
  }
  return [list $high $low [lindex $used 0]]
}

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc read_revision {} {
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    lassign [bit_pair $bit] high low used
    if {$used eq $high} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return $value
}

set cells_before [cell_state]
set connections_before [connections]
set wires_before [wire_state]
set revision_before [read_revision]

# each changed bit's net moves to the other cell, and that cell's unread net to the first
# The metal fill is taken out and drawn again around the moved wires once they are routed.
proc fill_state {} {
  set state {}
  foreach fill [$::block getFills] {
    set box [$fill getRect]
    dict set state "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
  }
  return $state
}
set fills_before [fill_state]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

global_route -start_incremental
set moved {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [bit_pair $bit] high low used
  set wanted [expr {($revision >> $bit) & 1 ? $high : $low}]
  if {$wanted eq $used} continue
  set bit_net [[output_of $used] getNet]
  set idle_net [[output_of $wanted] getNet]
  if {$idle_net eq "NULL"} {
    set idle_net [odb::dbNet_create $block "[$wanted getName]_idle"]
  }
  foreach object [list $used $wanted $bit_net $idle_net] {
    $object setDoNotTouch 0
  }
  [output_of $used] disconnect
  [output_of $wanted] disconnect
  [output_of $wanted] connect $bit_net
  [output_of $used] connect $idle_net
  foreach net [list $bit_net $idle_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend moved [$net getName]
  }
  foreach object [list $used $wanted $bit_net] {
    $object setDoNotTouch 1
  }
}

# the island's clock gate: its enable leaves the tie-low for the spare inverter's output
set gate_lines {}
if {$island ne ""} {
  set prefix spare_$island
  set gate [$block findInst ${prefix}_cgate_0]
  set inverter [$block findInst ${prefix}_inv_0]
  if {$gate eq "NULL" || $inverter eq "NULL"} {
    error "revision: island $island has no clock gate or no inverter"
  }
  set enable [$gate findITerm GATE]
  set tie_net [$enable getNet]
  if {$tie_net eq "NULL" || [[$inverter findITerm A] getNet] ne $tie_net} {
    error "revision: the enable of ${prefix}_cgate_0 and the input of ${prefix}_inv_0 are not on one tie"
  }
  set inverter_output [output_of $inverter]
  if {[$inverter_output getNet] ne "NULL"} {
    error "revision: ${prefix}_inv_0 already drives [[$inverter_output getNet] getName]"
  }
  set enable_net [odb::dbNet_create $block ${prefix}_enable]
  foreach object [list $tie_net $inverter] {
    $object setDoNotTouch 0
  }
  $enable disconnect
  $inverter_output connect $enable_net
  $enable connect $enable_net
  foreach net [list $tie_net $enable_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend moved [$net getName]
  }
  foreach object [list $tie_net $inverter $enable_net] {
    $object setDoNotTouch 1
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/revision_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set router_violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/revision_antennas.log]

set ::metal_fill_only 1
source [file join [file dirname [info script]] metal_fill.tcl]
set fills_after [fill_state]
set fill_lines {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set kept 0
  set removed 0
  set drawn 0
  dict for {key -} $fills_before {
    if {[lindex $key 0] ne $layer} continue
    if {[dict exists $fills_after $key]} { incr kept } else { incr removed }
  }
  dict for {key -} $fills_after {
    if {[lindex $key 0] eq $layer && ![dict exists $fills_before $key]} { incr drawn }
  }
  lappend fill_lines "fill $layer: $kept kept, $removed removed, $drawn drawn anew"
}
set routed [design_is_routed]

# what changed
set changed {}
set connections_after [connections]
dict for {pin net} $connections_after {
  if {![dict exists $connections_before $pin] || [dict get $connections_before $pin] ne $net} {
    lappend changed "$pin [expr {[dict exists $connections_before $pin] ? [dict get $connections_before $pin] : "open"}] to $net"
  }
}
dict for {pin net} $connections_before {
  if {![dict exists $connections_after $pin]} {
    lappend changed "$pin $net to open"
  }
}
set rewired {}
dict for {name wire} [wire_state] {
  if {$name ni $moved && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire)} {
    lappend rewired $name
  }
}
set revision_after [read_revision]

# the island's gate as built now: enable driver and clocked flops
set gate_ok 1
if {$island ne ""} {
  set enable_driver [output_of_net [[$gate findITerm GATE] getNet]]
  set clocked [lsort [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    list [[$load getInst] getName]/[[$load getMTerm] getName]}]]
  set gate_ok [expr {$enable_driver eq "${prefix}_inv_0" && [llength $clocked] == 2
    && [[[$gate findITerm SCE] getNet] getName] eq [$tie_net getName]}]
  lappend gate_lines "clock gate ${prefix}_cgate_0: enable from $enable_driver, test enable on [[[$gate findITerm SCE] getNet] getName], clocks [join $clocked {, }]"
}
set cells_changed 0
set cells_after [cell_state]
if {[dict size $cells_after] != [dict size $cells_before]} {
  set cells_changed [expr {abs([dict size $cells_after] - [dict size $cells_before])}]
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr cells_changed
  }
}

write_db $output_dir/revision.odb
write_def $output_dir/revision.def
write_verilog $output_dir/revision.v -remove_cells [find_physical_only_masters]

set passed [expr {$revision_after == $revision && $gate_ok && $cells_changed == 0 && $router_violations == 0
  && $antenna_violations == 0 && $routed}]
set lines [list \
  [format "revision of %s: 0x%02X to 0x%02X, asked 0x%02X" $input $revision_before $revision_after $revision] \
  {*}$gate_lines \
  "cells added, removed, moved or resized: $cells_changed" \
  "connections changed: [llength $changed]" {*}[lmap line [lsort $changed] {string cat "  " $line}] \
  "nets rerouted: [llength $moved]" {*}[lmap name $moved {string cat "  " $name}] \
  "other nets with wires moved by the router: [llength $rewired]" {*}[lmap name [lsort $rewired] {string cat "  " $name}] \
  "router violations $router_violations, antenna violations $antenna_violations, routed [expr {$routed ? "all" : "not all"}]" \
  {*}$fill_lines \
  "output $output_dir/revision.odb, .def, .v" \
  [expr {$passed ? "REVISION PASS" : "REVISION FAIL"}]]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {!$passed} {
  error "revision: failed, see $report_file"
}
