# Top Makefile of dab_demod. The tool invocations live in tools/.

SIGNOFF = signoff run signoff/dab_demod.toml -j $(THREADS)
PYTHON ?= python3
THREADS ?= 8

.PHONY: all test tables check-tables signoff-ci early equivalence clock-check clock-faults clock-fault-unclocked power-sources views signoff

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

test: check-tables model-test bench-taps occ-sim occ-sim-bound occ-sim-faults reset-sim signoff-ci flow-ci equivalence early check-floorplan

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

# Faults of the clock check. Each copies the routed reports, spoils one figure
# of one report and needs the check to fail exactly that many items: $(1) is
# the fault, $(2) the report, $(3) the edit and $(4) the failed count.
CLOCK_FAULTS = build/clock-faults

define clock_fault
	rm -rf $(CLOCK_FAULTS)/$(1)
	mkdir -p $(CLOCK_FAULTS)/$(1)
	cp $(FLOW_BUILD)/reports/5_route_*.txt $(CLOCK_FAULTS)/$(1)/
	sed -E -i $(3) $(CLOCK_FAULTS)/$(1)/5_route_$(2).txt
	! cmp -s $(FLOW_BUILD)/reports/5_route_$(2).txt $(CLOCK_FAULTS)/$(1)/5_route_$(2).txt
	! $(PYTHON) scripts/check_clocks.py $(CLOCK_FAULTS)/$(1) 5_route > $(CLOCK_FAULTS)/$(1).txt
	grep "FAIL" $(CLOCK_FAULTS)/$(1).txt
	grep -q "^clock check: $(4) failed$$" $(CLOCK_FAULTS)/$(1).txt
endef

late_sram = -e '/^sink: shift slow clk_dsp u_dsp_core.u_ce_ram2.u_macro\/A_CLK /s/late [0-9.]+/late 2.750/'
lost_sinks = -e '0,/^sink: func fast clk_fft /s/^(sink: func fast clk_fft \S+) late .*/\1 no arrival/' \
  -e '0,/^sink: func fast clk_cfg /s/^(sink: func fast clk_cfg \S+) late .*/\1 no pin/'
early_sink = -e '0,/^sink: capture fast clk_fft /s/^(sink: capture fast clk_fft \S+ late [0-9.]+ early )[0-9.]+/\10.100/'
late_capture_sink = -e '0,/^sink: capture slow clk_cfg /s/^(sink: capture slow clk_cfg \S+ late )[0-9.]+/\12.550/'
late_pointer_bit = -e '/^pointer: func slow write_gray 2 /s/data late [0-9.]+/data late 11.000/'

clock-faults: timing-route
	$(call clock_fault,sram,shift_slow,$(late_sram),2)
	$(call clock_fault,missing,func_fast,$(lost_sinks),2)
	$(call clock_fault,early,capture_fast,$(early_sink),1)
	$(call clock_fault,capture,capture_slow,$(late_capture_sink),1)
	$(call clock_fault,pointer,func_slow,$(late_pointer_bit),1)
	$(MAKE) --no-print-directory clock-fault-unclocked

# A real session on a copy of the functional constraints with the clk_cfg root
# gate disabled, which leaves every clk_cfg register without an arrival.
UNCLOCKED = $(CLOCK_FAULTS)/unclocked

clock-fault-unclocked:
	rm -rf $(UNCLOCKED)
	mkdir -p $(UNCLOCKED)/constraints
	cp $(FLOW_BUILD)/reports/5_route_*.txt $(UNCLOCKED)/
	cp constraints/*.sdc $(UNCLOCKED)/constraints/
	echo "set_disable_timing [get_cells u_cfg_gate.u_cell]" >> $(UNCLOCKED)/constraints/func.sdc
	cd $(UNCLOCKED) && STAGE=$(CURDIR)/$(STAGES)/5_route MODE=func CORNER=slow PARASITICS=extracted \
	  $(LAYOUT_SCRIPT) $(CURDIR)/flow/report_clock_tree.tcl > 5_route_func_slow.txt 2>&1
	! $(PYTHON) scripts/check_clocks.py $(UNCLOCKED) 5_route > $(UNCLOCKED).txt
	grep "FAIL" $(UNCLOCKED).txt
	grep -q "^clock check: 2 failed$$" $(UNCLOCKED).txt

# Feed points for the IR-drop check, from the final grid.
power-sources: gds
	$(PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.def signoff/power_sources.toml

# SIGNOFF_FLAGS takes --record or --release for the recorded and release runs.
SIGNOFF_FLAGS ?=

signoff: gds power-sources
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory occ-sim || status=1; \
	$(MAKE) --no-print-directory occ-sim-bound || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status
