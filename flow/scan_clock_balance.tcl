set block [ord::get_db_block]
set roots {core_clk u_core_clock_mux.u_mux rx_clk u_rx_clock_mux.u_mux
  out_clk u_out_clock_mux.u_mux apb_clk u_apb_clock_mux.u_mux}
set delay_cell sg13g2_dlygate4sd3_1

# In shift every domain root selects scan_clk, and paths between domains have a hold check, so the
# four trees must end level. The trees stay as built for their functional clocks, and scan_clk is
# delayed on its way into each mux instead, which the functional mode never sees.
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "scan clock balance: no rising $clock at $pin"
  }
  expr {($early + $late) / 2}
}

proc new_cell {master name location input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_output]
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $cell setDoNotTouch 1
  return $output
}

# each tree's own part, from the mux output to the mean of its registers, at the slow corner
set tree {}
foreach {clock mux} $roots {
  dict set tree $clock [expr {[mean_clock_arrival $clock slow] - [rise_arrival $mux/X $clock]}]
}

# Placement buffered scan_clk as a plain net, with weak cells and slow edges that routing moves
# far from their estimate. It is driven again by a strong buffer at its pin and one at each mux.
set port [$block findBTerm scan_clk]
set port_net [$port getNet]
set frontier [list [list $port_net 0]]
set earlier {}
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
      } elseif {$inverted || ![string match u_*_clock_mux.u_mux [$inst getName]]} {
        error "scan clock balance: scan_clk reaches [$inst getName]"
      }
    }
  }
  set frontier $next
}
foreach inst $earlier {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set pin [[lindex [$port getBPins] 0] getBBox]
set trunk [new_cell sg13g2_buf_16 scan_clock_root [list [$pin xMin] [$pin yMin]] $port_net]
foreach {clock mux} $roots {
  set input [[$block findInst $mux] findITerm A1]
  $input disconnect
  $input connect [new_cell sg13g2_buf_8 scan_clock_$clock [[$block findInst $mux] getLocation] $trunk]
}

set_case_analysis 1 [get_ports scan_mode]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

proc shift_ends {roots tree} {
  estimate_parasitics -placement
  set ends {}
  foreach {clock mux} $roots {
    dict set ends $clock [expr {[rise_arrival $mux/X scan_clk] + [dict get $tree $clock]}]
  }
  return $ends
}

# delay cells go one by one in front of the mux of each earlier tree, until it lies within half a
# cell of the latest; a cell takes about 0.5 ns at the slow corner, and each one added is measured
set ends [shift_ends $roots $tree]
set latest [tcl::mathfunc::max {*}[dict values $ends]]
set added 0
set step 0.5
foreach {clock mux} $roots {
  while {$latest - [dict get $ends $clock] > $step / 2} {
    set input [[$block findInst $mux] findITerm A1]
    set branch [$input getNet]
    $input disconnect
    $input connect [new_cell $delay_cell scan_clock_delay_$added [[$block findInst $mux] getLocation] $branch]
    incr added

    set before [dict get $ends $clock]
    set ends [shift_ends $roots $tree]
    set step [expr {[dict get $ends $clock] - $before}]
    if {$step < 0.01} {
      error "scan clock balance: a delay cell before $mux moved its tree by $step ns"
    }
  }
}
puts "scan clock balance: $added delay cells; trees end in shift at [dict map {clock end} $ends {
  format %.2f $end }] ns"

# What the trees leave between domains, and at the ports, is repaired here, since the flow times
# the functional mode. The ports keep their functional clocks, which reach no register in shift,
# so paths between those and scan_clk are left out, and each port gets the shift mode's earliest
# arrival against scan_clk as well.
set functional [get_clocks {core_clk rx_clk out_clk apb_clk}]
set_false_path -from $functional -to [get_clocks scan_clk]
set_false_path -from [get_clocks scan_clk] -to $functional
set scan_arrival [at_mean_arrival scan_clk]
set data_inputs [get_ports {px_data[*] px_sof px_valid evt_ready apb_psel apb_penable apb_pwrite
  apb_paddr[*] apb_pwdata[*] frame_trigger scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0.0 -add_delay $data_inputs
set_output_delay {*}$scan_arrival -min 0.0 -add_delay [all_outputs]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

# back to the functional mode; scan_clk stays a clock, so that the repairs leave its branches alone
set_case_analysis 0 [get_ports scan_mode]
