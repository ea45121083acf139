# hand-off views of the routed block: abstract LEF and one corner's timing model
# VIEW_CORNER (slow, typ or fast), VIEW_DB, VIEW_SPEF, VIEW_OUT; run from a folder
# whose constraints/ holds the mode's SDC without driving cells
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set cell_library {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set memory_corner {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

read_db $::env(VIEW_DB)
read_liberty $platform/lib/$cell_library($corner).lib
read_liberty $memories/RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_corner($corner).lib
read_liberty $memories/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner($corner).lib
read_sdc constraints/cpr_func.sdc
read_spef $::env(VIEW_SPEF)

# the tree is built, so clocks are propagated as the layout has them
set_propagated_clock [all_clocks]

write_timing_model -library_name cpr_$corner -cell_name cpr $::env(VIEW_OUT)/cpr_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/cpr.lef
}
