# layout picture of a DEF: IMAGE_DEF, IMAGE_PNG, IMAGE_RESOLUTION (um per pixel); run in the GUI build with -gui -exit
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)
gui::fit
if {[info exists ::env(IMAGE_HIDE)]} {
  foreach control [split $::env(IMAGE_HIDE) ,] { gui::set_display_controls $control visible false }
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
