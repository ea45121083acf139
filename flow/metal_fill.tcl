# Metal1 to Metal5 are filled in the database, so that the DEF, the routing check and the GDS
# hold the same fill. Activ, GatPoly and TopMetal1 are filled in the GDS afterwards, and TopMetal2
# is the chip's. A band of 5 um along the die's edge is left to the chip's fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge 5.0
density_fill -rules $::env(CPR_FILL_RULES) -area [list $edge $edge \
  [expr {[$die xMax] / double($dbu) - $edge}] [expr {[$die yMax] / double($dbu) - $edge}]]

set counts {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    odb::dbFill_destroy $fill
    dict incr counts "$layer removed"
  } else {
    dict incr counts $layer
  }
}
dict for {layer count} $counts {
  puts "metal fill: $layer $count"
}

# a metal revision sources this script to redraw its fill, and writes its own database
if {![info exists ::metal_fill_only]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
