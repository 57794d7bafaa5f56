# The metal-only change rehearsal of make spare-eco-signoff, judged as the
# release is (cells 0.1.3) and held to the release's routed DEF.
include = ["signoff/dab_demod.limits.toml", "signoff/power_sources.toml", "signoff/dab_demod.block.toml", "signoff/platform_views.toml", "signoff/margins.toml"]
design = "design.json"

[files]
synth = "build/synth/dab_demod.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# A metal-only change: the same cells in the same places, fill included, the
# same logic but for the inverter pair it adds from spares, and the same
# ports, pins and outline as the release.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "power_mw"
max = 48.7
