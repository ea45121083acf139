set ::read_register_status FIRM
source [file dirname [info script]]/read_registers.tcl
set ::read_register_status PLACED
