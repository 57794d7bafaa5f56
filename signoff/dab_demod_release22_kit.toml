# Release 2.2, the metal-only change on release 2.1's spares, judged with
# cells 0.1.4 on the patched sources and held to release 2.1's routed DEF.
include = ["signoff/dab_demod.limits.toml", "signoff/power_sources.toml", "signoff/dab_demod.block.toml", "signoff/kit_views.toml", "signoff/margins.toml"]
design = "build/release-2.2/design.json"

[files]
synth = "build/release-2.2/synth/dab_demod.v"
def = "build/release-2.2/layout/final.def"
gds = "build/release-2.2/layout/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a change of the metal and via masks alone; logic is not kept, because the clear strobes and the write hold change what three registers load and one spare flop joins the netlist"

# Release 2.0's power goal, and no cell added, removed, moved or resized.
[[goal]]
figure = "power_mw"
max = 49.4

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
