# timing model of the routed block at one corner, and its abstract where VIEW_LEF is set
# VIEW_CORNER (slow, typ or fast), VIEW_DB, VIEW_SDC, VIEW_SPEF, VIEW_LIB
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

# one corner only: with several loaded, the fast model takes the slow clock-to-output
read_db $::env(VIEW_DB)
read_liberty $platform/lib/$cell_library($corner).lib
read_liberty $memories/RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_corner($corner).lib
read_liberty $memories/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner($corner).lib

# The SDC is the corner's stand-alone func SDC without its driving cells, since the model
# would count a port's driver into every arc that starts at that port.
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The clock tree path tables come out nominal whatever form the derates take, while the setup and
# hold arcs carry them. The views flow scales those tables afterwards.
write_timing_model -library_name cpr_$corner -cell_name cpr $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
