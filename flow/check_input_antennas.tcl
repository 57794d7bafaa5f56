read_db $::env(STAGE).odb
source [file dirname [info script]]/input_antenna_count.tcl
