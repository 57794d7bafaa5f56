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
# report as a difference (exit 1). $(call spoiled_gate,FOLDER) runs the job
# on a spoiled copy of FOLDER/inputs.
define spoiled_gate
	rm -rf $(1)/fault
	mkdir -p $(1)/fault
	cp -r $(1)/inputs $(1)/fault/inputs
	sed -i '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $(1)/fault/inputs/netlist.v
	cd $(1)/fault && $(EQUIVALENCE) $(EQUIVALENCE_JOB) > equivalence.log 2>&1; \
	  status=$$?; grep "Verdict" equivalence.log; test $$status -eq 1
endef

equivalence-fault: equivalence
	$(call spoiled_gate,$(EQUIVALENCE_DIR))

# FINAL NETLIST
# Outside continuous integration. The routed layout is checked as it stands
# in the flow's results, and is not rebuilt. Every edit of the netlist copy
# and every point left open must be accounted for in the residue file.
EQUIVALENCE_FINAL_DIR := $(shell readlink -f build)/equivalence-final
EQUIVALENCE_FINAL_JOB = $(CURDIR)/tools/equivalence_final.yaml
EQUIVALENCE_RESIDUE = flow/equivalence_residue
FINAL_DB = $(CURDIR)/$(STAGES)/6_final.odb

.PHONY: equivalence-final equivalence-final-fault equivalence-final-spares equivalence-final-spares-db equivalence-final-spares-fault

define final_check
	cd $(1) && $(EQUIVALENCE) $(EQUIVALENCE_FINAL_JOB) > equivalence.log 2>&1; echo $$? > status
	grep "Verdict" $(1)/equivalence.log
endef

# A run folder that shares the reference and netlist of the final check
define final_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(EQUIVALENCE_FINAL_DIR)/inputs $(EQUIVALENCE_FINAL_DIR)/netlist.log $(1)/
endef

equivalence-final: $(FINAL_DB)
	rm -rf $(EQUIVALENCE_FINAL_DIR)
	mkdir -p $(EQUIVALENCE_FINAL_DIR)/inputs
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_FINAL_DIR)/inputs
	cp -r build/synth/stages $(EQUIVALENCE_FINAL_DIR)/inputs/stages
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQUIVALENCE_FINAL_DIR)/inputs/reference.findings -o $(EQUIVALENCE_FINAL_DIR)/inputs/reference.v -f rtl/files.f \
	  > $(EQUIVALENCE_FINAL_DIR)/reference.log 2>&1 || (tail -20 $(EQUIVALENCE_FINAL_DIR)/reference.log; exit 1)
	LAYOUT_DB=$(FINAL_DB) NETLIST=$(EQUIVALENCE_FINAL_DIR)/inputs/netlist.v \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(EQUIVALENCE_FINAL_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIVALENCE_FINAL_DIR)/netlist.log; exit 1)
	$(call final_check,$(EQUIVALENCE_FINAL_DIR))
	$(PYTHON) tools/equivalence_residue.py $(EQUIVALENCE_FINAL_DIR) $(EQUIVALENCE_RESIDUE)

# The residue written anew from the final layout, once its proof is full.
.PHONY: equivalence-residue
equivalence-residue:
	-$(MAKE) --no-print-directory equivalence-final
	$(PYTHON) tools/equivalence_residue.py --write $(EQUIVALENCE_FINAL_DIR) $(EQUIVALENCE_RESIDUE)

# The first ten AND gates of the final netlist become ORs, which must end as
# a difference (exit 1). On release 3.0's netlist the first AND gate alone
# ended undecided (exit 2): its registers parted, but no run carried that to
# a port. The residue check must also fail on a residue file that lacks one
# of the merges.
equivalence-final-fault: equivalence-final
	$(call final_copy,$(EQUIVALENCE_FINAL_DIR)/fault)
	awk '/sg13g2_and2_1 / && changed < 10 { sub(/sg13g2_and2_1 /, "sg13g2_or2_1 "); changed++ } { print }' \
	  $(EQUIVALENCE_FINAL_DIR)/inputs/netlist.v > $(EQUIVALENCE_FINAL_DIR)/fault/inputs/netlist.v
	test `grep -c "sg13g2_or2_1 " $(EQUIVALENCE_FINAL_DIR)/fault/inputs/netlist.v` -eq $$((`grep -c "sg13g2_or2_1 " $(EQUIVALENCE_FINAL_DIR)/inputs/netlist.v` + 10))
	$(call final_check,$(EQUIVALENCE_FINAL_DIR)/fault)
	test `cat $(EQUIVALENCE_FINAL_DIR)/fault/status` -eq 1
	grep -v -m1 "^merged" $(EQUIVALENCE_RESIDUE) > $(EQUIVALENCE_FINAL_DIR)/fault/residue_short
	grep "^merged" $(EQUIVALENCE_RESIDUE) | tail -n +2 >> $(EQUIVALENCE_FINAL_DIR)/fault/residue_short
	! $(PYTHON) tools/equivalence_residue.py $(EQUIVALENCE_FINAL_DIR) $(EQUIVALENCE_FINAL_DIR)/fault/residue_short

# SPARE CELLS
# The spare modules of tests/spare_cells.v go into a copy of the final
# netlist, after its first wire so that every spare net is declared before a
# fault run uses it. The proof must still pass, with every spare flop read as
# a register that nothing observes.
SPARE_CELLS = tests/spare_cells.v

define add_spares
	sed -i -e '0,/^ wire /{/^ wire /r $(SPARE_CELLS)' -e '}' $(1)/inputs/netlist.v
	test `grep -c " spare_" $(1)/inputs/netlist.v` -eq `grep -c " spare_" $(SPARE_CELLS)`
endef

equivalence-final-spares: equivalence-final
	$(call final_copy,$(EQUIVALENCE_FINAL_DIR)/spares)
	$(call add_spares,$(EQUIVALENCE_FINAL_DIR)/spares)
	$(call final_check,$(EQUIVALENCE_FINAL_DIR)/spares)
	$(PYTHON) tools/equivalence_residue.py $(EQUIVALENCE_FINAL_DIR)/spares $(EQUIVALENCE_RESIDUE) $(EQUIVALENCE_FINAL_DIR)

# The same through the router, from a copy of the routed database with the
# spare modules of tests/spare_cells.tcl, which writes their open outputs.
SPARE_DB_DIR = $(EQUIVALENCE_FINAL_DIR)/spares-db

equivalence-final-spares-db: equivalence-final
	rm -rf $(SPARE_DB_DIR)
	mkdir -p $(SPARE_DB_DIR)/inputs
	cp -r $(EQUIVALENCE_FINAL_DIR)/inputs/*.lib $(EQUIVALENCE_FINAL_DIR)/inputs/reference.v* $(EQUIVALENCE_FINAL_DIR)/inputs/stages $(SPARE_DB_DIR)/inputs/
	LAYOUT_DB=$(FINAL_DB) SPARE_DB=$(SPARE_DB_DIR)/6_final_spares.odb \
	  $(LAYOUT_SCRIPT) tests/spare_cells.tcl > $(SPARE_DB_DIR)/spares.log 2>&1 || (tail -20 $(SPARE_DB_DIR)/spares.log; exit 1)
	LAYOUT_DB=$(SPARE_DB_DIR)/6_final_spares.odb NETLIST=$(SPARE_DB_DIR)/inputs/netlist.v \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(SPARE_DB_DIR)/netlist.log 2>&1 || (tail -20 $(SPARE_DB_DIR)/netlist.log; exit 1)
	$(call final_check,$(SPARE_DB_DIR))
	$(PYTHON) tools/equivalence_residue.py $(SPARE_DB_DIR) $(EQUIVALENCE_RESIDUE) $(EQUIVALENCE_FINAL_DIR)

# A spare NOR, whose tied inputs hold it at 1, drives the A pin of the first
# NAND2 of the design, which the proof must find (exit 1).
equivalence-final-spares-fault: equivalence-final
	$(call final_copy,$(EQUIVALENCE_FINAL_DIR)/spares-fault)
	$(call add_spares,$(EQUIVALENCE_FINAL_DIR)/spares-fault)
	sed -i '0,/ sg13g2_nand2_1 _/{/ sg13g2_nand2_1 _/{n;s/^    \.A([^)]*)/    .A(spare_1_nor2_y)/}}' $(EQUIVALENCE_FINAL_DIR)/spares-fault/inputs/netlist.v
	test `grep -c "\.A(spare_1_nor2_y)" $(EQUIVALENCE_FINAL_DIR)/spares-fault/inputs/netlist.v` -eq 1
	$(call final_check,$(EQUIVALENCE_FINAL_DIR)/spares-fault)
	test `cat $(EQUIVALENCE_FINAL_DIR)/spares-fault/status` -eq 1

# MUTANT 102
# The sign-off's control mutant 102 holds sum_prs at 0 in the load condition
# of shift_waiting. It is proved equal to the design from reset at the unit
# level, where tests/doppler_pipeline.sv feeds the sum stage one tick behind
# the update stage, as dsp_core does. The mutant is synthesized and compared
# with the reference of the original RTL and with its own.
MUTANT_DIR := $(shell readlink -f build)/equivalence-mutant
MUTANT_JOB = $(CURDIR)/tools/equivalence_mutant.yaml
MUTANT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_102 = s/(sum_valid \&\& sum_first \&\& !sum_prs)/(sum_valid \&\& sum_first \&\& !1'b0)/
MUTANT_SUM_FIRST = s/(sum_valid \&\& sum_first \&\& !sum_prs)/(sum_valid \&\& 1'b1 \&\& !sum_prs)/

.PHONY: equivalence-mutant equivalence-mutant-fault

# $(1) folder, $(2) the mutation, $(3) the RTL of the golden
define mutant_proof
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(MUTANT_LIB) $(1)/inputs
	sed "$(2)" rtl/doppler_est.sv > $(1)/doppler_est_mutant.sv
	! cmp -s rtl/doppler_est.sv $(1)/doppler_est_mutant.sv
	gatesyn --top doppler_pipeline --lib $(MUTANT_LIB) --same-polarity --threads $(THREADS) --stages $(1)/inputs/stages \
	  -o $(1)/inputs/mutant.v $(1)/doppler_est_mutant.sv tests/doppler_pipeline.sv > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	gatesyn ref --top doppler_pipeline --lib $(MUTANT_LIB) --threads $(THREADS) \
	  -o $(1)/inputs/reference.v $(3) tests/doppler_pipeline.sv > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	cd $(1) && $(EQUIVALENCE) $(MUTANT_JOB) > equivalence.log 2>&1; echo $$? > status
	grep "Verdict" $(1)/equivalence.log
endef

equivalence-mutant:
	$(call mutant_proof,$(MUTANT_DIR)/original,$(MUTANT_102),rtl/doppler_est.sv)
	test `cat $(MUTANT_DIR)/original/status` -eq 0
	$(call mutant_proof,$(MUTANT_DIR)/own,$(MUTANT_102),$(MUTANT_DIR)/own/doppler_est_mutant.sv)
	test `cat $(MUTANT_DIR)/own/status` -eq 0

# sum_first held at 1 in the same condition loads the shift from a part sum,
# which the same proof must find (exit 1).
equivalence-mutant-fault:
	$(call mutant_proof,$(MUTANT_DIR)/fault,$(MUTANT_SUM_FIRST),rtl/doppler_est.sv)
	test `cat $(MUTANT_DIR)/fault/status` -eq 1

# CORRELATOR GATE MUTANTS
# Survivors 11 and 32 of the sign-off's draw hold the enable of the
# correlator's clock gate at 1, through finished and !reset_n in turn. The
# claim that the open gate changes no output needs no constraint on the
# inputs, so prs_corr is proved alone, with scan_en left free. Each mutant is
# compared with the reference of the original RTL and with its own.
CORRELATOR_DIR := $(shell readlink -f build)/equivalence-correlator
CORRELATOR_JOB = $(CURDIR)/tools/equivalence_correlator.yaml
CORRELATOR_SOURCES = rtl/clock_gate.sv rtl/prs_difference_rom.sv
# CORRELATOR_MUTANT_11, CORRELATOR_MUTANT_32 and CORRELATOR_SAMPLE_VALID come
# from tests/correlator_proof.mk.

.PHONY: equivalence-correlator-mutants equivalence-correlator-mutants-fault

# $(1) folder, $(2) the mutation, $(3) the RTL of the golden
define correlator_proof
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(MUTANT_LIB) $(1)/inputs
	sed "$(2)" rtl/prs_corr.sv > $(1)/prs_corr_mutant.sv
	! cmp -s rtl/prs_corr.sv $(1)/prs_corr_mutant.sv
	gatesyn --top prs_corr --lib $(MUTANT_LIB) --same-polarity --threads $(THREADS) --stages $(1)/inputs/stages \
	  -o $(1)/inputs/mutant.v $(CORRELATOR_SOURCES) $(1)/prs_corr_mutant.sv > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	gatesyn ref --top prs_corr --lib $(MUTANT_LIB) --threads $(THREADS) \
	  -o $(1)/inputs/reference.v $(CORRELATOR_SOURCES) $(3) > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
	cd $(1) && $(EQUIVALENCE) $(CORRELATOR_JOB) > equivalence.log 2>&1; echo $$? > status
	grep "Verdict" $(1)/equivalence.log
endef

# Exit 0 with the verdict EQUIVALENT passes. Exit 2 fails like any other.
define correlator_pass
	test `cat $(1)/status` -eq 0
	grep -q "Verdict: EQUIVALENT (exit 0)" $(1)/equivalence.log
endef

equivalence-correlator-mutants: equivalence-correlator-mutant-11 equivalence-correlator-mutant-32

equivalence-correlator-mutant-%:
	$(call correlator_proof,$(CORRELATOR_DIR)/$*/original,$(CORRELATOR_MUTANT_$*),rtl/prs_corr.sv)
	$(call correlator_proof,$(CORRELATOR_DIR)/$*/own,$(CORRELATOR_MUTANT_$*),$(CORRELATOR_DIR)/$*/own/prs_corr_mutant.sv)
	$(call correlator_pass,$(CORRELATOR_DIR)/$*/own)
	$(call correlator_pass,$(CORRELATOR_DIR)/$*/original)

# sample_valid held at 0 in the same enable drops the first bin of each PRS,
# which the proof must find at an output (exit 1).
equivalence-correlator-mutants-fault:
	$(call correlator_proof,$(CORRELATOR_DIR)/fault,$(CORRELATOR_SAMPLE_VALID),rtl/prs_corr.sv)
	test `cat $(CORRELATOR_DIR)/fault/status` -eq 1
	! grep -q "Verdict: EQUIVALENT" $(CORRELATOR_DIR)/fault/equivalence.log
	grep -m 1 "Found difference for PO:" $(CORRELATOR_DIR)/fault/equivalence.log

# AGAINST RELEASE 3.0
# The netlist of global placement against release 3.0's RTL, with registers
# free: every behaviour of the new design is one that release 3.0's RTL can
# show, at the tap count of the build of record. Release 3.0's RTL is rtl/
# patched back to release 3.0 as the monitor runs' copies are
# (tests/monitors.mk). The narrowed registers get release 3.0's bit numbers
# back in the netlist copy, without which the search for a relation ran out
# of time. Run at commit d56fc7d (release 4.0): release 4.1 changes the phase
# reference on purpose, so later RTL no longer matches release 3.0's.
EQUIVALENCE_RELEASE30_DIR := $(shell readlink -f build)/equivalence-release30

.PHONY: equivalence-release30 equivalence-release30-fault

equivalence-release30: equivalence
	rm -rf $(EQUIVALENCE_RELEASE30_DIR)
	mkdir -p $(EQUIVALENCE_RELEASE30_DIR)/inputs
	$(call release_rtl,$(EQUIVALENCE_RELEASE30_DIR)/release30,3.0)
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_RELEASE30_DIR)/inputs
	cp -r build/synth/stages $(EQUIVALENCE_RELEASE30_DIR)/inputs/stages
	$(PYTHON) scripts/release30_names.py $(EQUIVALENCE_INPUTS)/netlist.v $(EQUIVALENCE_RELEASE30_DIR)/inputs/netlist.v
	cd $(EQUIVALENCE_RELEASE30_DIR)/release30 && gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out --threads 8 \
	  --findings ../inputs/reference.findings -o ../inputs/reference.v -f rtl/files.f \
	  > ../reference.log 2>&1 || (tail -20 ../reference.log; exit 1)
	cd $(EQUIVALENCE_RELEASE30_DIR) && $(EQUIVALENCE) $(EQUIVALENCE_JOB) > equivalence.log 2>&1; \
	  status=$$?; grep "Verdict" equivalence.log; exit $$status

equivalence-release30-fault: equivalence-release30
	$(call spoiled_gate,$(EQUIVALENCE_RELEASE30_DIR))
