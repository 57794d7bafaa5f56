include = ["signoff/dab_demod.limits.toml", "signoff/power_sources.toml", "signoff/dab_demod.block.toml", "signoff/platform_views.toml", "signoff/idle_workload.toml"]
design = "design.json"

[files]
synth = "build/synth/dab_demod.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
