source [file dirname [info script]]/rom_padding.tcl
source [file dirname [info script]]/spare_cells.tcl
