# Top Makefile of dab_demod. The tool invocations live in tools/.

SIGNOFF = signoff run signoff/dab_demod.toml -j $(THREADS)
PYTHON ?= python3
THREADS ?= 8

.PHONY: all test tables check-tables signoff-ci early equivalence clock-check power-sources signoff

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

# SIGN-OFF

# The whole sign-off of the final layout, then the project's own scripts:
# scan shift through every chain, the four-state reset run, the clock
# controllers, the clock trees against their targets, and the floorplan.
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
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status
