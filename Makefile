# Top Makefile of dab_demod. The tool invocations live in tools/.

SIGNOFF = signoff run signoff/dab_demod.toml -j $(THREADS)
PYTHON ?= python3
THREADS ?= 8

.PHONY: all test tables check-tables signoff-ci early equivalence signoff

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

signoff: place
	$(SIGNOFF) --out build/signoff-full
