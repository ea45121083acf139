# Clock tree of a routed layout, per clock port: buffers and inverters, clock gates, clock
# multiplexers (through their functional input only), the deepest level (cells from the port
# to a sink), sinks, clock wire length and, given sign-off's per-instance power, the power of
# the tree's buffers and of its gates. The clock wire is then split by the routing rule of each
# net: every non-default rule of the block by name, and the default rule.
set layout $::env(CLOCK_TREE_DB)
set power_file [expr {[info exists ::env(CLOCK_TREE_POWER)] ? $::env(CLOCK_TREE_POWER) : ""}]
set ports {core_clk rx_clk out_clk apb_clk}

foreach file [concat [list $layout] [expr {$power_file eq "" ? {} : [list $power_file]}]] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set power [dict create]
if {$power_file ne ""} {
  set channel [open $power_file]
  gets $channel header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "FAIL $power_file: unknown header"
    exit 1
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "FAIL $power_file: unparsed line: $line"
      exit 1
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# walk from a net to the sinks; a cell in the tree is counted once, at the first level it is met
proc walk {net level} {
  global seen stats rule_wire
  if {$net eq "NULL" || [info exists seen($net)]} return
  set seen($net) 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict incr stats wire [$wire getLength]
    set rule [$net getNonDefaultRule]
    dict incr rule_wire [expr {$rule eq "NULL" ? "default" : [$rule getName]}] [$wire getLength]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      dict lappend stats buffers [$inst getName]
      walk [output_net $inst [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] [expr {$level + 1}]
    } elseif {[string match sg13g2_*gcp* $master] && $pin eq "CLK"} {
      dict lappend stats gates [$inst getName]
      walk [output_net $inst GCLK] [expr {$level + 1}]
    } elseif {[string match sg13g2_mux2* $master] && $pin eq "A0"} {
      dict lappend stats muxes [$inst getName]
      walk [output_net $inst X] [expr {$level + 1}]
    } else {
      dict incr stats sinks
      dict set stats depth [expr {max([dict get $stats depth], $level)}]
    }
  }
}

proc sum_power {names} {
  global power
  set total 0.0
  foreach name [lsort -unique [string map {\\ {}} $names]] {
    if {![dict exists $power $name]} {
      puts "FAIL no power for $name"
      exit 1
    }
    set total [expr {$total + [dict get $power $name]}]
  }
  return $total
}

puts "clock tree of $layout[expr {$power_file eq "" ? "" : ", power from $power_file"}]"
puts [format "%-9s %7s %6s %6s %6s %7s %9s %9s %9s" port buffers gates muxes levels sinks wire_um buf_mW gate_mW]
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "FAIL no port $port"
    exit 1
  }
  set stats [dict create wire 0 buffers {} gates {} muxes {} sinks 0 depth 0]
  set rule_wire [dict create default 0]
  array unset seen
  walk [$bterm getNet] 0
  set buffers [lsort -unique [dict get $stats buffers]]
  set gates [lsort -unique [dict get $stats gates]]
  set buffer_mw -
  set gate_mw -
  if {$power_file ne ""} {
    set buffer_mw [format %.3f [expr {1e3 * [sum_power $buffers]}]]
    set gate_mw [format %.3f [expr {1e3 * [sum_power $gates]}]]
  }
  puts [format "%-9s %7d %6d %6d %6d %7d %9.0f %9s %9s" $port [llength $buffers] [llength $gates] \
    [llength [lsort -unique [dict get $stats muxes]]] [dict get $stats depth] [dict get $stats sinks] \
    [expr {[dict get $stats wire] / double($dbu)}] $buffer_mw $gate_mw]
  set tree_wire($port) $rule_wire
}

# clock wire per routing rule
set rules {}
foreach rule [$block getNonDefaultRules] {
  lappend rules [$rule getName]
}
set rules [lsort $rules]
puts ""
puts "clock wire per rule, um"
puts [format "%-9s %12s[string repeat " %14s" [llength $rules]]" port default {*}$rules]
foreach port $ports {
  set line [format "%-9s %12.0f" $port [expr {[dict get $tree_wire($port) default] / double($dbu)}]]
  foreach rule $rules {
    set length [expr {[dict exists $tree_wire($port) $rule] ? [dict get $tree_wire($port) $rule] : 0}]
    append line [format " %14.0f" [expr {$length / double($dbu)}]]
  }
  puts $line
}
