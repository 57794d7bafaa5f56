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

# ANTENNA CHECK
# The kit's deck counts a diode that only a higher metal joins, so a stricter
# copy of it, made here at run time, also runs. In the copy a diode guards
# only the layers up to the one that joins it, and an antenna ratio up to 220
# may stand against the limit of 200. Run both decks at once with make -j 2.
# KLayout exits 0 even when it cannot write its report, so each report is
# written under a new name and moved only once it exists.
ANTENNA ?= build/antenna
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds
ANTENNA_TOP ?= $(DESIGN_NAME)
ANTENNA_THREADS ?= 2
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-check antenna-samples

antenna-check: $(ANTENNA)/kit.lyrdb $(ANTENNA)/strict.lyrdb
	status=0; \
	$(PYTHON) scripts/check_antenna.py $(ANTENNA)/kit.lyrdb --top $(ANTENNA_TOP) || status=1; \
	$(PYTHON) scripts/check_antenna.py $(ANTENNA)/strict.lyrdb --top $(ANTENNA_TOP) --metal-ratio 220 || status=1; \
	exit $$status

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q "area(d) > 0.16 ? 0 : area" $@.new
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new
	mv $@.new $@

$(ANTENNA)/kit.lyrdb: $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_GDS)
$(ANTENNA)/strict.lyrdb: $(ANTENNA)/strict.drc $(ANTENNA_GDS)
$(ANTENNA)/kit.lyrdb $(ANTENNA)/strict.lyrdb:
	@mkdir -p $(@D)
	@rm -f $@
	start=$$(date +%s); \
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $@.new) \
	  -rd threads=$(ANTENNA_THREADS) > $(@:.lyrdb=.log) 2>&1 || { tail -5 $(@:.lyrdb=.log); exit 1; }; \
	echo "antenna: $(@F) took $$(( $$(date +%s) - start )) s" | tee -a $(@:.lyrdb=.log)
	mv $@.new $@

# Gates whose wires break the rule, as a bad input for the check.
antenna-samples:
	mkdir -p build/antenna-samples
	$(PYTHON) scripts/antenna_samples.py build/antenna-samples/samples.gds
