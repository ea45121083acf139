# setup slack per clock on a placed database, slow corner, estimated wires
set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_db $results/$stage.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $memories/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $memories/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_sdc $::env(CPR_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

foreach clock {core_clk rx_clk out_clk apb_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $clock: no timed path"
    exit 1
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-8s WNS %7.3f ns  TNS %8.3f ns  failing endpoints %d" $clock $worst $total $failing]
}
