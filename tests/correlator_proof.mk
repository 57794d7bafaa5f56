# CORRELATOR GATE PROOF
# Survivors 11 and 32 of the sign-off's mutant draw hold the enable of the
# correlator's clock gate at 1, through finished and !reset_n in turn. The
# fault holds sample_valid at 0 in the same enable, which drops the first bin
# of each PRS. Equivalence runs the same mutations on synthesized netlists.
CORRELATOR_MUTANT_11 = s/|| finished ||/|| 1'b1 ||/
CORRELATOR_MUTANT_32 = s/= !reset_n || sample_valid ||/= 1'b1 || sample_valid ||/
CORRELATOR_SAMPLE_VALID = s/= !reset_n || sample_valid ||/= !reset_n || 1'b0 ||/

# prs_corr and each mutant run side by side on free inputs, with the gate cell
# modelled as a latch and every register on its own clock (tests/slgcp_model.sv,
# clk2fflogic). The first run proves the sample registers equal. The second
# proves the outputs equal, with the mutant reading the original's sample
# registers, which the first run allows. Each is k-induction with a base case
# of the same depth, and only a pass of all four runs passes.
PROOF_DIR := build/correlator-proof
PROOF_GATE_MODEL = tests/slgcp_model.sv
PROOF_DEPTH = 4
PROOF_BUDGET = 1200
SMT_CHECK = yosys-smtbmc -s yices --presat

.PHONY: correlator-proof correlator-proof-fault correlator-proof-gate

# $(1) folder, $(2) the mutation
define proof_model
	rm -rf $(1)
	mkdir -p $(1)
	sed "$(2)" rtl/prs_corr.sv > $(1)/prs_corr_mutant.sv
	! cmp -s rtl/prs_corr.sv $(1)/prs_corr_mutant.sv
	PROOF_DIR=$(1) GATE_MODEL=$(PROOF_GATE_MODEL) MUTANT_RTL=$(1)/prs_corr_mutant.sv \
	  yosys -q -l $(1)/model.log -c tests/correlator_proof.tcl
endef

# $(1) folder, $(2) model, $(3) base or induction, $(4) options
define proof_run
	/usr/bin/time -f "%e s, %M kB" -o $(1)/$(2)_$(3).time timeout $(PROOF_BUDGET) \
	  $(SMT_CHECK) $(4) $(1)/$(2).smt2 > $(1)/$(2)_$(3).log 2>&1; echo $$? > $(1)/$(2)_$(3).status
	echo "$(2) $(3): `tail -n 1 $(1)/$(2)_$(3).time`, `grep -o "Status: [A-Z]*" $(1)/$(2)_$(3).log | tail -n 1`"
endef

define proof_pass
	test `cat $(1)/$(2)_$(3).status` -eq 0
	grep -q "Status: PASSED" $(1)/$(2)_$(3).log
endef

correlator-proof: correlator-proof-gate correlator-proof-11 correlator-proof-32

# GATE REWRITE
# In the miters the gate's latch feeds back through the gated registers to its
# own enable, so it is rewritten before clk2fflogic as a flop on the rising
# edge of CLK, which the gate then ANDs with CLK. Behind one register with
# free inputs ABC's pdr must prove that form equal to the latch from a zeroed
# start, and must find a difference against the gate without a latch.
# $(1) folder, $(2) the form compared with the latch
define gate_rewrite
	rm -rf $(1)
	mkdir -p $(1)
	yosys -q -l $(1)/model.log -p "read_slang -D$(2) $(PROOF_GATE_MODEL) tests/gated_register.sv --top gated_register; \
	  hierarchy -top gated_register; proc; flatten; rename gated_register other_form; design -stash other; \
	  read_slang $(PROOF_GATE_MODEL) tests/gated_register.sv --top gated_register; \
	  hierarchy -top gated_register; proc; flatten; rename gated_register latch_form; design -copy-from other other_form; \
	  select -assert-count 1 latch_form/t:\$$dlatch; clk2fflogic -nopeepopt; \
	  miter -equiv -flatten -make_assert latch_form other_form miter; hierarchy -top miter; \
	  setundef -zero -init; techmap; opt_clean; dffunmap; aigmap; write_aiger -zinit $(1)/miter.aig"
	timeout $(PROOF_BUDGET) yosys-abc -c "read_aiger $(1)/miter.aig; pdr; print_status" > $(1)/pdr.log 2>&1; echo $$? > $(1)/status
	grep -h "Property proved\|was asserted" $(1)/pdr.log
endef

correlator-proof-gate:
	$(call gate_rewrite,$(PROOF_DIR)/gate,GATE_AS_FLOP)
	test `cat $(PROOF_DIR)/gate/status` -eq 0
	grep -q "Property proved" $(PROOF_DIR)/gate/pdr.log

correlator-proof-%:
	$(call proof_model,$(PROOF_DIR)/$*,$(CORRELATOR_MUTANT_$*))
	$(call proof_run,$(PROOF_DIR)/$*,samples,base,-t $(PROOF_DEPTH))
	$(call proof_run,$(PROOF_DIR)/$*,samples,induction,-i -t $(PROOF_DEPTH))
	$(call proof_run,$(PROOF_DIR)/$*,shared,base,-t $(PROOF_DEPTH))
	$(call proof_run,$(PROOF_DIR)/$*,shared,induction,-i -t $(PROOF_DEPTH))
	$(call proof_pass,$(PROOF_DIR)/$*,samples,base)
	$(call proof_pass,$(PROOF_DIR)/$*,samples,induction)
	$(call proof_pass,$(PROOF_DIR)/$*,shared,base)
	$(call proof_pass,$(PROOF_DIR)/$*,shared,induction)

# The proof must end in a counterexample on the fault, and a bounded search
# with only the outputs compared must reach a port that differs.
PROOF_FAULT_DEPTH = 24

correlator-proof-fault:
	$(call gate_rewrite,$(PROOF_DIR)/gate-fault,GATE_WITHOUT_LATCH)
	grep -q "Output 0 of miter .* was asserted in frame" $(PROOF_DIR)/gate-fault/pdr.log
	$(call proof_model,$(PROOF_DIR)/fault,$(CORRELATOR_SAMPLE_VALID))
	$(call proof_run,$(PROOF_DIR)/fault,samples,base,-t $(PROOF_DEPTH) --dump-vcd $(PROOF_DIR)/fault/samples.vcd)
	test `cat $(PROOF_DIR)/fault/samples_base.status` -eq 1
	grep "Assert failed in correlator_miter: samples_equal" $(PROOF_DIR)/fault/samples_base.log
	$(call proof_run,$(PROOF_DIR)/fault,outputs,base,-t $(PROOF_FAULT_DEPTH) --dump-vcd $(PROOF_DIR)/fault/outputs.vcd)
	test `cat $(PROOF_DIR)/fault/outputs_base.status` -eq 1
	grep "Assert failed in correlator_miter: outputs_equal" $(PROOF_DIR)/fault/outputs_base.log
