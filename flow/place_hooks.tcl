set flow_dir [file dirname [info script]]

# read data first, so that the chains are ordered by the final places
source $flow_dir/read_registers.tcl
source $flow_dir/scan_chains.tcl
source $flow_dir/scan_enable.tcl
source $flow_dir/port_buffers.tcl

# spare islands and revision cells, after the chains so that no spare joins one
source $flow_dir/spares.tcl
source $flow_dir/revision_places.tcl
