# GLOBAL ROUTE CAPACITY
# Lower layers keep more room than the upper ones for pin access and short
# wires. Metal2 and Metal3 are cut by far less than the usual 0.65 and 0.5:
# a dense cone of output-stage logic in the pocket east of ps_ram2, above the
# soft-bit memories, overflowed those cuts by about 90 tracks, and still a few
# at 0.3 and 0.25, while the detailed router found free tracks there. These
# are set only here, since the placer would read them as congestion.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.15

source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/input_antennas.tcl
