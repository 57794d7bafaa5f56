[files]
synth = "build/synth/dab_demod.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO adds hold delay cells on release 1.0's routed layout and moves no
# cell. Fill cells, which the comparison leaves out, give way to them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240
