# Top Makefile of dab_demod. The tool invocations live in tools/.

SIGNOFF = signoff run signoff/dab_demod.toml -j $(THREADS)
PYTHON ?= python3
THREADS ?= 8

.PHONY: all test tables check-tables signoff-ci early equivalence clock-check power-sources views signoff

all: place

include flow/flow.mk
include tests/tests.mk
include tools/equivalence.mk

# TABLES

tables:
	$(PYTHON) scripts/gen_tables.py rtl

check-tables:
	mkdir -p build/tables
	$(PYTHON) scripts/gen_tables.py build/tables
	for f in prs_phase_rom deinterleave_rom prs_difference_rom; do cmp build/tables/$$f.sv rtl/$$f.sv || exit 1; done

# CONTINUOUS INTEGRATION

# Sign-off of the sources: the lock, design.json, the testbench, its mutants and coverage.
signoff-ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# Constraints and taps of the globally placed design in every mode and corner.
early: flow-ci
	$(SIGNOFF) --early $(STAGES)/3_3_place_gp.def --out build/signoff-early

test: check-tables model-test bench-taps occ-sim reset-sim signoff-ci flow-ci equivalence early check-floorplan

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast model takes the slow clock-to-output. The
# models come from a copy of the final constraints without set_driving_cell,
# which names the slow library and would count the port driver into every arc.
VIEWS = build/views

views: gds
	mkdir -p $(VIEWS)
	cp $(STAGES)/6_final.odb $(STAGES)/6_abstract.odb
	cp $(STAGES)/6_final.spef $(STAGES)/6_abstract.spef
	grep -v "^set_driving_cell" $(STAGES)/6_final.sdc > $(STAGES)/6_abstract.sdc
	for corner in slow fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_abstract > $(VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	  cp $(STAGES)/$(DESIGN_NAME)_$$corner.lib $(VIEWS)/; \
	done
	cp $(STAGES)/$(DESIGN_NAME).lef $(STAGES)/6_final.v $(STAGES)/6_final.spef $(FLOW_BUILD)/final.gds $(VIEWS)/
	cp constraints/*.sdc $(VIEWS)/

# SIGN-OFF

# The whole sign-off of the final layout, then the project's own scripts:
# scan shift through every chain, the four-state reset run, the clock
# controllers, the clock trees against their targets, the clock nets across
# the middle SRAM row, and the floorplan.
clock-check: timing-route
	$(PYTHON) scripts/check_clocks.py $(FLOW_BUILD)/reports 5_route

# Feed points for the IR-drop check, from the final grid.
power-sources: gds
	$(PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.def signoff/power_sources.toml

signoff: gds power-sources
	status=0; \
	$(SIGNOFF) --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory occ-sim || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory clock-crossings CROSSINGS_STAGE=5_route || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status
