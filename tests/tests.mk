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

.PHONY: model-test cases occ-sim reset-sim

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
