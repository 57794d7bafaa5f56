# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_splash -exit
export LAYOUT_SETTINGS_TCL = $(CURDIR)/tools/layout_settings.tcl
export ROUTED_REPAIR_TCL = $(CURDIR)/tools/routed_repair.tcl
export ESTIMATE_SETTINGS_TCL = $(CURDIR)/tools/estimate_settings.tcl
MODEL_SETTINGS_TCL = $(CURDIR)/tools/model_settings.tcl

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
EQUIVALENCE = eqcheck --config
