# MODEL, CASES AND OWN SIMULATIONS

include tools/sim.mk

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1
TESTS_BUILD = build/v
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_MEMORIES = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
OCC_FILES = rtl/clock_mux.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/occ.sv tests/occ_tb.sv

.PHONY: model-test cases occ-sim reset-sim bench-taps

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

$(TESTS_BUILD):
	mkdir -p $@

occ-sim: | $(TESTS_BUILD)
	printf '%s\n' $(KIT_CELLS) $(OCC_FILES) > $(TESTS_BUILD)/occ.f
	$(call four_state_run,occ_tb,$(TESTS_BUILD)/occ.f,1) $(OCC_ARGS)

reset-sim: | $(TESTS_BUILD)
	printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES) $(DESIGN_FILES) tests/reset_x_tb.sv > $(TESTS_BUILD)/reset.f
	$(call four_state_run,reset_x_tb,$(TESTS_BUILD)/reset.f,1) $(RESET_ARGS)

# TESTBENCH AT THE OTHER TAP COUNTS

BENCH_TAPS = 5 7
TAPS_RUNS = frame0 frame-4 frame4 workload weak
TAPS_ARGS_frame0 = +test=frame +offset=0
TAPS_ARGS_frame-4 = +test=frame +offset=-4
TAPS_ARGS_frame4 = +test=frame +offset=4
TAPS_ARGS_workload = +test=workload
TAPS_ARGS_weak = +test=weak
TAPS_LOGS = $(foreach taps,$(BENCH_TAPS),$(foreach run,$(TAPS_RUNS),$(TESTS_BUILD)/taps$(taps)/$(run).log))

bench-taps: $(TAPS_LOGS)

$(TESTS_BUILD)/bench.f: design.json | $(TESTS_BUILD)
	printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES) $(DESIGN_FILES) tb/dab_demod_tb.sv > $@

# The stem is TAPS/RUN. A run passes when the simulator exits 0 and its last line is BENCH PASS.
$(TESTS_BUILD)/taps%.log: $(TESTS_BUILD)/bench.f tb/dab_demod_tb.sv $(DESIGN_FILES) $(wildcard tests/cases/*.hex)
	mkdir -p $(@D)
	$(call four_state_run,dab_demod_tb,$<,1) $(call four_state_define,DAB_SMOOTH_TAPS,$(firstword $(subst /, ,$*))) \
	    $(TAPS_ARGS_$(lastword $(subst /, ,$*))) > $@.run
	tail -n 1 $@.run | grep -qx 'BENCH PASS'
	mv $@.run $@
