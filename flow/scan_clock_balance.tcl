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

# each tree's own part, from the mux output to the mean of its registers, at the slow corner
set tree {}
foreach {clock mux} $roots {
  dict set tree $clock [expr {[mean_clock_arrival $clock slow] - [rise_arrival $mux/X $clock]}]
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
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] scan_clock_delay_$added]
    set net [odb::dbNet_create $block scan_clock_delay_$added]
    set spot [[$block findInst $mux] getLocation]
    $cell setLocation {*}$spot
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $branch
    [$cell findITerm X] connect $net
    $input disconnect
    $input connect $net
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

# What the trees leave between domains is repaired here, since the flow times the functional
# mode. The ports keep their functional clocks, which reach no register in shift, so paths between
# those and scan_clk are left out.
set functional [get_clocks {core_clk rx_clk out_clk apb_clk}]
set_false_path -from $functional -to [get_clocks scan_clk]
set_false_path -from [get_clocks scan_clk] -to $functional
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

# back to the functional mode; scan_clk stays a clock, so that the repairs leave its branches alone
set_case_analysis 0 [get_ports scan_mode]
