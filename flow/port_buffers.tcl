set block [ord::get_db_block]

# Every port that switches gets a buffer at its pin, kept from removal by the repairs, which took
# out some of them after global placement and after the clock tree. Clock ports feed their muxes
# directly, and scan_mode and scan_en are constant in both modes.
set constant {scan_mode scan_en}

proc is_buffer {inst} {
  string match sg13g2_buf* [[$inst getMaster] getName]
}

proc new_buffer {bterm} {
  set block [ord::get_db_block]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_port_buffer]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  list $buffer [odb::dbNet_create $block ${name}_port]
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $constant} continue
  if {[lsearch -glob [lmap iterm [$net getITerms] { [$iterm getInst] getName }] u_*_clock_mux.*] >= 0} continue

  set pins [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $pins] == 1 && [is_buffer [[lindex $pins 0] getInst]]} {
      [[lindex $pins 0] getInst] setDoNotTouch 1
      incr kept
      continue
    }
    lassign [new_buffer $bterm] buffer inside
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
  } else {
    if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal] && [is_buffer [[lindex $pins 0] getInst]]} {
      [[lindex $pins 0] getInst] setDoNotTouch 1
      incr kept
      continue
    }
    lassign [new_buffer $bterm] buffer inside
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $net
  }
  $buffer setDoNotTouch 1
  incr added
}
puts "port buffers: $kept kept, $added added"
