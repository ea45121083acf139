set flow_dir [file dirname [info script]]

# read data first, so that the chains are ordered by the final places
source $flow_dir/read_registers.tcl
source $flow_dir/scan_chains.tcl
source $flow_dir/scan_enable.tcl
source $flow_dir/port_buffers.tcl
