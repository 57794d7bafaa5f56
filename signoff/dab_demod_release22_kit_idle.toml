# Idle power of release 2.2 in the window of signoff/idle_workload.toml. The
# bench patch leaves the regs run that gives the window as it is.
include = ["signoff/dab_demod.limits.toml", "signoff/power_sources.toml", "signoff/dab_demod.block.toml", "signoff/kit_views.toml", "signoff/idle_workload.toml"]
design = "build/release-2.2/design.json"

[files]
synth = "build/release-2.2/synth/dab_demod.v"
def = "build/release-2.2/layout/final.def"
gds = "build/release-2.2/layout/final.gds"
