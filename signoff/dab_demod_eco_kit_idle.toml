include = ["signoff/dab_demod.limits.toml", "signoff/power_sources.toml", "signoff/dab_demod.block.toml", "signoff/kit_views.toml", "signoff/eco.toml", "signoff/idle_workload.toml"]
