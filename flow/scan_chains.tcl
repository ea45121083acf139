set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# 4 rows: the serpentine turns once per band
set band [expr {round(15.12 * $dbu)}]
set domains {core_clk core rx_clk rx out_clk out apb_clk apb}

# the last flip-flop of a chain drives scan_out, so it must not be the first stage of a
# synchronizer, whose output may feed only the second stage
set chain_end_forbidden {*first_stage* *u_port_sync.*}

source [file join [file dirname [info script]] clock_source.tcl]

# Spare flip-flops stay out of the chains: their data and scan inputs are tied low so that a
# metal-only revision can take them without touching a chain.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set port [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan chains: [$inst getName] is clocked from '$port', no domain root"
  }
  dict lappend flops [dict get $domains $port] $inst
}

# Chains per domain in proportion to its flip-flops (13,572 core, 2,091 rx, 433 apb, 95 out), at
# least one each. The constraints time each scan port against its chain's clock, so the numbers
# are fixed: core chains first, then rx, apb and out, each domain's from west to east.
set share {core 12 rx 2 apb 1 out 1}
if {[lsort [dict keys $share]] ne [lsort [dict keys $flops]]} {
  error "scan chains: flip-flops in the domains [dict keys $flops], chains for [dict keys $share]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine over horizontal bands, upwards or downwards
proc serpentine {insts band upwards} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# each domain is cut into vertical strips of equal count, one per chain; a chain goes up the west
# half of its strip and down the east half, so both ends lie on the south edge by the scan ports
set chains {}
dict for {domain strips} $share {
  set members [dict get $flops $domain]
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $members { list [lindex [centre $inst] 0] $inst }]] {
    lindex $item 1
  }]
  set size [llength $by_x]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $size / $strips}]
    set last [expr {($strip + 1) * $size / $strips - 1}]
    set part [lrange $by_x $first $last]
    set half [expr {[llength $part] / 2}]
    set order [concat [serpentine [lrange $part 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $part $half end] $band 0]]

    set end [expr {[llength $order] - 1}]
    while {$end >= 0} {
      set name [[lindex $order $end] getName]
      set forbidden 0
      foreach pattern $chain_end_forbidden {
        if {[string match $pattern $name]} {
          set forbidden 1
        }
      }
      if {!$forbidden} break
      incr end -1
    }
    if {$end < 0} {
      error "scan chains: no flip-flop of $domain may end a chain"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    lappend chains [list $domain $order]
  }
}

# port buffers: the buffer on a port is kept where there is one, else one is placed at the pin
proc port_pin_location {bterm} {
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  list [$box xMin] [$box yMin]
}

proc place_buffer {name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_net {number} {
  set block [ord::get_db_block]
  set port scan_in\[$number\]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      return [[$inst findITerm X] getNet]
    }
  }
  set buffer [place_buffer scan_in_buffer_$number [port_pin_location $bterm]]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block scan_in_buffered_$number]
  [$buffer findITerm X] connect $output
  return $output
}

# the RTL ties scan_out low: the tie cell goes once nothing else reads it
proc drive_output {number net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_out\[$number\]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set tie [[$inst findITerm A] getNet]
        [$inst findITerm A] connect $net
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
          odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
          odb::dbNet_destroy $tie
        }
        return
      }
    }
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  set old [odb::dbNet_create $block scan_out_buffered_$number]
  $bterm connect $old
  set buffer [place_buffer scan_out_buffer_$number [port_pin_location $bterm]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $old
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# stitch: scan_in, flip-flops in order, scan_out
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set number 0
foreach chain $chains {
  lassign $chain domain order
  set previous [input_net $number]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    puts $listing "$number [$inst getName] $domain"
  }
  drive_output $number $previous
  puts "scan chains: chain $number, $domain, [llength $order] flip-flops"
  incr number
}
close $listing
