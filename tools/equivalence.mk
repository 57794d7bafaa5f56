# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs one below.
EQUIVALENCE_DIR := $(shell readlink -f build)/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_JOB = $(CURDIR)/tools/equivalence.yaml
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIVALENCE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence-fault

equivalence: $(STAGES)/3_3_place_gp.def
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_INPUTS)
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_INPUTS)
	cp -r build/synth/stages $(EQUIVALENCE_INPUTS)/stages

# Reference without the scan outputs
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out --threads 8 \
	  --findings $(EQUIVALENCE_INPUTS)/reference.findings -o $(EQUIVALENCE_INPUTS)/reference.v -f rtl/files.f \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1)

# Netlist of global placement
	LAYOUT_DB=$(CURDIR)/$(STAGES)/3_3_place_gp.odb NETLIST=$(EQUIVALENCE_INPUTS)/netlist.v \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1)

# Only exit 0 passes. Exit 2 (no answer) fails too, since it can hide a real
# difference.
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) $(EQUIVALENCE_JOB) > equivalence.log 2>&1; \
	  status=$$?; grep "Verdict" equivalence.log; exit $$status

# FAULT
# One AND gate of the placed netlist becomes an OR, which the check must
# report as a difference (exit 1).
equivalence-fault: equivalence
	rm -rf $(EQUIVALENCE_DIR)/fault
	mkdir -p $(EQUIVALENCE_DIR)/fault
	cp -r $(EQUIVALENCE_INPUTS) $(EQUIVALENCE_DIR)/fault/inputs
	sed -i '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $(EQUIVALENCE_DIR)/fault/inputs/netlist.v
	cd $(EQUIVALENCE_DIR)/fault && $(EQUIVALENCE) $(EQUIVALENCE_JOB) > equivalence.log 2>&1; \
	  status=$$?; grep "Verdict" equivalence.log; test $$status -eq 1
