source $::env(SCRIPTS_DIR)/util.tcl

# Metal-only revision of the routed base: the ID revision bits and the saturating DROPPED_BEATS
# counter, made of spare cells and wires alone. This session changes connections only; the
# changed nets are routed in a scratch session of their own (revision_route.tcl).
set flow_dir [file dirname [file normalize [info script]]]
set input $::env(REVISION_INPUT)
set output_dir $::env(RESULTS_DIR)
set report_file $::env(REPORTS_DIR)/revision_patch.rpt
set revision [scan $::env(REVISION) %x]
file mkdir $output_dir $::env(REPORTS_DIR)
file delete -force $report_file $output_dir/revision_patch.def $output_dir/revision_nets.txt \
  $output_dir/revision_spares.txt

read_db $input
set block [ord::get_db_block]
source [file join $flow_dir layout_state.tcl]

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

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_shapes {iterm} {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [join [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] :]
  }
  return $shapes
}

proc rewire {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set cells_before [cell_state]
set connections_before [connections]

# ID revision bits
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

set revision_before [read_revision]
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [bit_pair $bit] high low used
  set wanted [expr {($revision >> $bit) & 1 ? $high : $low}]
  if {$wanted eq $used} continue
  set bit_net [[output_of $used] getNet]
  set idle_net [[output_of $wanted] getNet]
  if {$idle_net eq "NULL"} {
    set idle_net [odb::dbNet_create $block "[$wanted getName]_idle"]
  }
  $bit_net setDoNotTouch 0
  rewire [output_of $wanted] $bit_net
  rewire [output_of $used] $idle_net
  $bit_net setDoNotTouch 1
}
set revision_after [read_revision]

# counter registers, by name
set counter {}
foreach inst [$block getInsts] {
  if {[regexp {^u_frame_control\.dropped_beats\\\[([0-9]+)\\\]} [$inst getName] -> bit]
      && [[$inst getMaster] isSequential]} {
    dict set counter $bit $inst
  }
}
if {[dict size $counter] != 16} {
  error "revision: [dict size $counter] dropped_beats registers, 16 expected"
}

# The counter's own next-state logic: gates in the fan-in of its D pins that are also in the
# fan-out of its outputs. The drop enable is the one net from outside that feeds this logic.
proc cone {start_nets direction} {
  set seen {}
  set queue $start_nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
      if {$direction eq "in" && ![$iterm isOutputSignal]} continue
      if {$direction eq "out" && ![$iterm isInputSignal]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial]} continue
        if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
          lappend queue $next
        }
      }
    }
  }
  return $seen
}

set d_nets {}
set q_nets {}
set output_nets {}
dict for {bit inst} $counter {
  lappend d_nets [[$inst findITerm D] getNet]
  foreach pin {Q Q_N} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend output_nets $net
    }
  }
}
set fan_in [cone $d_nets in]
set fan_out [cone $output_nets out]
set logic {}
dict for {name inst} $fan_in {
  if {[dict exists $fan_out $name]} {
    dict set logic $name $inst
  }
}

set enable_nets {}
dict for {name inst} $logic {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[dict exists $logic [$source getName]] || [lsearch -exact [dict values $counter] $source] >= 0} continue
    dict set enable_nets [$net getName] $net
  }
}
if {[dict size $enable_nets] != 1} {
  error "revision: the counter's logic is fed by [dict size $enable_nets] outside nets ([dict keys $enable_nets]), one expected"
}
set enable [lindex [dict values $enable_nets] 0]
set enable_loads {}
set other_loads {}
foreach iterm [$enable getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[dict exists $logic [[$iterm getInst] getName]]} {
    lappend enable_loads $iterm
  } else {
    lappend other_loads $iterm
  }
}
if {[llength $enable_loads] != 2 || [llength $other_loads] != 1} {
  error "revision: drop enable [$enable getName] has [llength $enable_loads] loads in the counter and [llength $other_loads] outside, 2 and 1 expected"
}

# the nearest island that still has the gates free: inputs on its tie-low, output open
proc island_of {name} {
  regexp {^spare_([0-9]+)_} $name -> index
  return $index
}

proc free_gate {index role} {
  set inst [$::block findInst "spare_${index}_$role"]
  if {$inst eq "NULL"} {
    return NULL
  }
  if {[[output_of $inst] getNet] ne "NULL"} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${index}_low")} {
      return NULL
    }
  }
  return $inst
}

set targets [concat [dict values $counter] [lmap iterm $enable_loads {$iterm getInst}]]
set sum_x 0
set sum_y 0
foreach inst $targets {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $targets]}]
set centre_y [expr {$sum_y / [llength $targets]}]

set roles {nand4_0 nand4_1 nand4_2 nand4_3 nor4_0 mux2_0}
set best ""
set best_distance ""
foreach inst [$block getInsts] {
  if {![string match spare_*_mux2_0 [$inst getName]]} continue
  set index [island_of [$inst getName]]
  if {[llength [lmap role $roles {set gate [free_gate $index $role]; if {$gate eq "NULL"} continue; set gate}]] != [llength $roles]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "revision: no island with free gates"
}
set island $best
foreach role $roles {
  set spare($role) [free_gate $island $role]
}

# all-ones detect and enable gate
set full_n {}
for {set group 0} {$group < 4} {incr group} {
  set net [odb::dbNet_create $block "u_frame_control.dropped_beats_full_n$group"]
  lappend full_n $net
  set gate $spare(nand4_$group)
  foreach pin {A B C D} offset {0 1 2 3} {
    set register [dict get $counter [expr {4 * $group + $offset}]]
    set q [$register findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$register getName]_q"]
    }
    rewire [$gate findITerm $pin] [$q getNet]
  }
  rewire [output_of $gate] $net
}
set full [odb::dbNet_create $block "u_frame_control.dropped_beats_full"]
foreach pin {A B C D} net $full_n {
  rewire [$spare(nor4_0) findITerm $pin] $net
}
rewire [output_of $spare(nor4_0)] $full

set count_enable [odb::dbNet_create $block "u_frame_control.dropped_beats_count_enable"]
rewire [$spare(mux2_0) findITerm A0] $enable
rewire [$spare(mux2_0) findITerm S] $full
rewire [output_of $spare(mux2_0)] $count_enable
foreach iterm $enable_loads {
  rewire $iterm $count_enable
}

# what changed
set changed {}
set changed_nets {}
set connections_after [connections]
dict for {pin net} $connections_after {
  set before [expr {[dict exists $connections_before $pin] ? [dict get $connections_before $pin] : "open"}]
  if {$before ne $net} {
    lappend changed "$pin $before to $net"
    dict set changed_nets $net 1
    if {$before ne "open"} {
      dict set changed_nets $before 1
    }
  }
}
dict for {pin net} $connections_before {
  if {![dict exists $connections_after $pin]} {
    lappend changed "$pin $net to open"
    dict set changed_nets $net 1
  }
}
set cells_changed 0
set cells_after [cell_state]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr cells_changed
  }
}
incr cells_changed [expr {abs([dict size $cells_after] - [dict size $cells_before])}]

# Each changed net with the pins it had and has, and the shapes of those pins, for the
# scratch session that routes it.
set nets_file [open $output_dir/revision_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  puts $nets_file "net $name"
  foreach iterm [$net getITerms] {
    set pin [pin_name $iterm]
    set state [expr {[dict exists $connections_before $pin] && [dict get $connections_before $pin] eq $name ? "kept" : "added"}]
    puts $nets_file "pin $state $pin [pin_shapes $iterm]"
  }
  dict for {pin before} $connections_before {
    if {$before eq $name && (![dict exists $connections_after $pin] || [dict get $connections_after $pin] ne $name)} {
      lassign [split $pin /] inst_name term_name
      set iterm [[$block findInst $inst_name] findITerm $term_name]
      puts $nets_file "pin removed $pin [pin_shapes $iterm]"
    }
  }
}
close $nets_file

set used [lmap role $roles {$spare($role) getName}]
set spares_file [open $output_dir/revision_spares.txt w]
puts $spares_file [join $used \n]
close $spares_file

set passed [expr {$revision_after == $revision && $cells_changed == 0}]
set lines [list \
  [format "revision of %s: ID revision 0x%02X to 0x%02X, asked 0x%02X" $input $revision_before $revision_after $revision] \
  "counter registers: [dict size $counter], next-state gates: [dict size $logic]" \
  "drop enable: [$enable getName], loads in the counter: [lsort [lmap iterm $enable_loads {pin_name $iterm}]], outside: [lmap iterm $other_loads {pin_name $iterm}]" \
  "island: $island, [expr {$best_distance / 1000.0}] um from the centre of the counter" \
  "spares used: [llength $used]" {*}[lmap name $used {string cat "  " $name " " [[[$block findInst $name] getMaster] getName] " " [[$block findInst $name] getLocation]}] \
  "cells added, removed, moved or resized: $cells_changed" \
  "connections changed: [llength $changed]" {*}[lmap line [lsort $changed] {string cat "  " $line}] \
  "nets changed: [dict size $changed_nets]" {*}[lmap name [lsort [dict keys $changed_nets]] {string cat "  " $name}] \
  [expr {$passed ? "PATCH PASS" : "PATCH FAIL"}]]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {!$passed} {
  error "revision: patch failed, see $report_file"
}
write_def $output_dir/revision_patch.def
