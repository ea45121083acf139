# Timing of a revised layout's island: the flip-flops behind the island's spare clock gate must be
# clocked, and their reset pins timed for recovery and removal, at the slow and fast corners. It
# fails where a check has no clocked path, as in the base, whose gates are held off by the tie.
set layout $::env(REVISION_TIMING_DB)
set island $::env(REVISION_ISLAND)
set report_file $::env(REVISION_TIMING_OUT)
set sdc [expr {[info exists ::env(REVISION_TIMING_SDC)] ? $::env(REVISION_TIMING_SDC) : "constraints/cpr_func.sdc"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

define_corners slow fast
foreach {corner cell_corner macro_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$macro_corner.lib
  }
}
read_db $layout
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

set lines [list "island $island of $layout, mode func ($sdc), parasitics estimated from the placement"]
set failed 0
foreach flop [list spare_${island}_flop_0 spare_${island}_flop_1] {
  if {[get_cells -quiet $flop] eq ""} {
    lappend lines "FAIL $flop is not in the layout"
    set failed 1
    continue
  }
  foreach corner {slow fast} {
    foreach {delay check} {max recovery min removal} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $flop/RESET_B]]
      if {![llength $ends]} {
        lappend lines "FAIL $flop $check at $corner: no clocked path to RESET_B"
        set failed 1
        continue
      }
      set path_end [lindex $ends 0]
      set clock [$path_end target_clk]
      set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
      set slack [expr {[$path_end slack] * 1e9}]
      set verdict [expr {$clock_name eq "core_clk" || $clock_name eq "apb_clk" ? ($slack >= 0 ? "PASS" : "FAIL") : "FAIL"}]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
      lappend lines [format "%s %s %s at %s: clock %s, slack %.3f ns, from %s" $verdict $flop $check $corner \
        $clock_name $slack [get_full_name [$path_end startpoint]]]
    }
  }
}
lappend lines [expr {$failed ? "REVISION TIMING FAIL" : "REVISION TIMING PASS"}]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach flop [list spare_${island}_flop_0 spare_${island}_flop_1] {
  if {[get_cells -quiet $flop] eq ""} continue
  report_checks -path_delay max -corner slow -to [get_pins $flop/RESET_B] -format full_clock_expanded >> $report_file
}
puts [join $lines \n]
exit $failed
