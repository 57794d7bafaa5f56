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

# HAND-OFF CONSTRAINTS
# One SDC a mode, with reference pins for the port delays, and one a mode and
# corner, with numbers. None reads the project's files. Each corner's SPEF is
# the sign-off's own extraction, because the flow's SPEF leaves the slow setup
# slack 143 ps above the sign-off's.
SLACK_RUN = build/so-slack
HANDOFF_SDC = $(VIEWS)
HANDOFF_MODES = func shift capture

.PHONY: views-sdc check-views-sdc check-views-sdc-doctored

views: views-sdc

$(SLACK_RUN)/report.json: $(FLOW_BUILD)/final.def $(CONSTRAINTS)
	signoff run signoff/dab_demod.toml --only slack -j 4 --out $(SLACK_RUN)

views-sdc: $(SLACK_RUN)/report.json flow/handoff_sdc.tcl
	mkdir -p $(VIEWS)
	cp $(SLACK_RUN)/parasitics/slow_1p08V_125C.spef $(VIEWS)/$(DESIGN_NAME)_slow.spef
	cp $(SLACK_RUN)/parasitics/fast_1p32V_m40C.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef
	rm -f $(VIEWS)/$(DESIGN_NAME)_*.sdc
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode NETLIST=$(STAGES)/6_final.v SLOW_SPEF=$(VIEWS)/$(DESIGN_NAME)_slow.spef FAST_SPEF=$(VIEWS)/$(DESIGN_NAME)_fast.spef \
	    SDC_OUT=$(VIEWS)/$(DESIGN_NAME)_$$mode.sdc $(LAYOUT_SCRIPT) flow/handoff_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 & \
	done; wait
	! grep -E "STA-036[3-6]|STA-0473|ERROR|^Error" $(VIEWS)/sdc_*.log
	for mode in $(HANDOFF_MODES); do \
	  grep "^handoff: wrote" $(VIEWS)/sdc_$$mode.log || { tail -5 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done

# Every mode and corner in a session of its own, held to the slack run's
# figures within 10 ps and with no unconstrained endpoint. The router's timer
# reads a reference pin of a -min output delay at its late arrival, where the
# sign-off reads the early one, so the files with reference pins are tried in
# OpenSTA and those with numbers in the router's timer.
TIMER = sta -no_splash -exit

check-views-sdc: scripts/check_handoff_sdc.tcl scripts/compare_handoff_slack.py
	for form in numbers reference; do \
	  for corner in slow fast; do \
	    for mode in $(HANDOFF_MODES); do \
	      if [ $$form = numbers ]; then sdc=$${mode}_$$corner; timer="$(LAYOUT_SCRIPT)"; else sdc=$$mode; timer="$(TIMER)"; fi; \
	      MODE=$$mode CORNER=$$corner FORM=$$form NETLIST=$(VIEWS)/6_final.v SDC=$(HANDOFF_SDC)/$(DESIGN_NAME)_$$sdc.sdc \
	        SPEF=$(VIEWS)/$(DESIGN_NAME)_$$corner.spef $$timer scripts/check_handoff_sdc.tcl \
	        > $(HANDOFF_SDC)/check_$${form}_$${mode}_$$corner.log 2>&1 & \
	    done; wait; \
	  done; \
	done
	! grep -E "STA-036[3-6]|STA-0473|ERROR|^Error" $(HANDOFF_SDC)/check_*.log
	$(PYTHON) scripts/compare_handoff_slack.py $(SLACK_RUN)/report.json $(HANDOFF_SDC)/check_*.log

# The check must catch drift: func at the slow corner loses its propagated
# clocks, sb_ready gets 100 ps more input delay in func, and shift loses the
# output delays of scan_out.
DOCTORED = build/views-doctored

check-views-sdc-doctored:
	mkdir -p $(DOCTORED)
	cp $(VIEWS)/$(DESIGN_NAME)_*.sdc $(DOCTORED)/
	grep -v "^set_propagated_clock" $(VIEWS)/$(DESIGN_NAME)_func_slow.sdc > $(DOCTORED)/$(DESIGN_NAME)_func_slow.sdc
	sed 's/-max 3.7 \[get_ports sb_ready\]/-max 3.8 [get_ports sb_ready]/' $(VIEWS)/$(DESIGN_NAME)_func.sdc > $(DOCTORED)/$(DESIGN_NAME)_func.sdc
	for sdc in shift shift_slow shift_fast; do \
	  grep -v "get_ports {scan_out" $(VIEWS)/$(DESIGN_NAME)_$$sdc.sdc > $(DOCTORED)/$(DESIGN_NAME)_$$sdc.sdc; \
	done
	for sdc in func_slow func shift shift_slow shift_fast; do \
	  ! cmp -s $(VIEWS)/$(DESIGN_NAME)_$$sdc.sdc $(DOCTORED)/$(DESIGN_NAME)_$$sdc.sdc || exit 1; \
	done
	! $(MAKE) --no-print-directory check-views-sdc HANDOFF_SDC=$(DOCTORED)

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
