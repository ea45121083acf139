set ::read_register_status FIRM
source [file dirname [info script]]/read_registers.tcl
set ::read_register_status PLACED

# Every vertical route between the calibration logic and the lower macro pair passes the upper
# right corner of calibration memory 2, and the global route ran over its tracks there. Cells are
# kept out of that corner, so that their own wires leave the tracks to the routes that pass.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [odb::dbBlockage_create $block [expr {865 * $dbu}] [expr {450 * $dbu}] [expr {1000 * $dbu}] [expr {700 * $dbu}]]
$keepout setSoft
