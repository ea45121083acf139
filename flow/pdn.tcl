# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# the memories' array supply is joined to the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {10.0 10.0} -spacings {4.0 4.0} \
  -core_offsets {4.0 4.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 runs along the rails, so each strap lies over a rail of its own net: the pitch is ten
# rows and VSS comes five rows (an odd number) above VDD. Straps stay under 1.4 um, the width
# from which a via onto Metal5 needs two cuts.
set row_height 3.78
set metal5_width 1.2
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch [expr {10 * $row_height}] \
  -offset [expr {$row_height - $metal5_width / 2}] -spacing [expr {5 * $row_height - $metal5_width}] \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 5.0 -spacing 11.0 \
  -extend_to_core_ring
# a Metal5 strap joins the rail under it by single stacked cuts every 4.8 um (ten Metal2 tracks):
# one via array along the whole strap walls off Metal2 to Metal4, and no vertical wire crosses it
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 4.8 Metal3 4.8 Metal4 4.8}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: in the kit's orientation each macro's Metal4 supply strips (VDD!, VDDARRAY! and
# VSS!) run north-south, parallel to the TopMetal1 straps, so a grid of Metal5 straps running
# east-west over each macro crosses every strip and is joined to TopMetal1 above. The short
# VDD! strips at the pin edge (38.8 um tall on the 1P macro, 47.0 um on the 2P) are reached
# wherever the macro stands: straps of each net repeat every 30 um, VDD and VSS 15 um apart,
# so any band 32 um tall (the pitch plus a strap) holds a whole strap of each net. Metal1 to
# Metal4 are obstructed over the macros, so the straps take only Metal5 tracks there.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0 -spacing 13.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
