# the revision cells are held again, which fails if the tie repair or dead-logic removal changed them
source [file dirname [info script]]/revision_cells.tcl
source [file dirname [info script]]/scan_swap.tcl
