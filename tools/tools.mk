# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_splash -exit

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
EQUIVALENCE = eqcheck --config
