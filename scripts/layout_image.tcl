# layout picture of a DEF: IMAGE_DEF, IMAGE_PNG, IMAGE_RESOLUTION (um per pixel), IMAGE_HIDE,
# IMAGE_SHOW (display controls to turn on), IMAGE_HIGHLIGHT (instances by name pattern), IMAGE_NETS (a file whose 'net NAME' lines name
# nets to highlight) and IMAGE_AREA (x1 y1 x2 y2 in um); run in the GUI build with -gui -exit
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)
gui::fit
if {[info exists ::env(IMAGE_SHOW)]} {
  foreach control [split $::env(IMAGE_SHOW) ,] { gui::set_display_controls $control visible true }
}
if {[info exists ::env(IMAGE_HIDE)]} {
  foreach control [split $::env(IMAGE_HIDE) ,] { gui::set_display_controls $control visible false }
}
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(IMAGE_HIGHLIGHT) [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
}
if {[info exists ::env(IMAGE_NETS)]} {
  set channel [open $::env(IMAGE_NETS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^net (\S+)} $line -> name]} {
      gui::highlight_net $name 1
    }
  }
  close $channel
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
  gui::zoom_to {*}$area
}
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
