include = ["signoff/dab_demod.limits.toml", "signoff/power_sources.toml", "signoff/dab_demod.block.toml", "signoff/platform_views.toml", "signoff/margins.toml"]
design = "design.json"

[files]
synth = "build/synth/dab_demod.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 2.0's power: at least 15% under release 1.1's on the sustained
# workload at the typical corner, with cells 0.1.3.
[[goal]]
figure = "power_mw"
max = 48.7

# Release 3.0's power: at most 1% over release 2.2's 45.949 mW (run 33).
[[goal]]
figure = "power_mw"
max = 46.41
