# RELEASE 2.2 SPARE CHECKS
# The floorplan check and the spare list on the metal-only change's routed
# DEF, with the spares that the change uses listed in eco/used_spares.csv.
# The change writes its own copy of that list beside the DEF, and the two
# must match.
ECO_SPARES = build/release-2.2/spares
ECO_USED_SPARES = eco/used_spares.csv
SPARE_CHECK = openroad -no_splash -exit scripts/check_floorplan.tcl
SPARE_LISTING = openroad -no_splash -exit scripts/spare_list.tcl

.PHONY: check-floorplan-eco spares-eco spares-eco-unlisted spares-eco-misnamed spares-eco-doctored

check-floorplan-eco: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES) scripts/check_floorplan.tcl scripts/spare_queries.tcl
	@mkdir -p $(ECO_SPARES)
	STAGE=routed LAYOUT_DEF=$(ECO_LAYOUT)/final.def USED_SPARES=$(ECO_USED_SPARES) $(SPARE_CHECK) > $(ECO_SPARES)/check.log 2>&1; \
	  status=$$?; grep "^check:" $(ECO_SPARES)/check.log; exit $$status

spares-eco: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES) scripts/spare_list.tcl scripts/spare_queries.tcl
	@mkdir -p $(ECO_SPARES)
	cmp $(ECO_USED_SPARES) $(ECO_LAYOUT)/used_spares.csv
	LAYOUT_DEF=$(ECO_LAYOUT)/final.def USED_SPARES=$(ECO_USED_SPARES) SPARE_LIST=$(ECO_SPARES)/spares.csv $(SPARE_LISTING) > $(ECO_SPARES)/spares.log 2>&1; \
	  status=$$?; grep "^spares:" $(ECO_SPARES)/spares.log; exit $$status

# The list without its last row, a spare that the change uses: both scripts
# must fail on that spare alone.
ECO_FAULTS = build/release-2.2/spare-faults

spares-eco-unlisted: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	@mkdir -p $(ECO_FAULTS)
	sed '$$d' $(ECO_USED_SPARES) > $(ECO_FAULTS)/unlisted.csv
	test $$(diff $(ECO_USED_SPARES) $(ECO_FAULTS)/unlisted.csv | grep -c '^<') -eq 1
	! STAGE=routed LAYOUT_DEF=$(ECO_LAYOUT)/final.def USED_SPARES=$(ECO_FAULTS)/unlisted.csv $(SPARE_CHECK) > $(ECO_FAULTS)/unlisted_check.log 2>&1
	! LAYOUT_DEF=$(ECO_LAYOUT)/final.def USED_SPARES=$(ECO_FAULTS)/unlisted.csv SPARE_LIST=$(ECO_FAULTS)/unlisted_spares.csv $(SPARE_LISTING) > $(ECO_FAULTS)/unlisted_list.log 2>&1
	grep "FAIL" $(ECO_FAULTS)/unlisted_check.log $(ECO_FAULTS)/unlisted_list.log
	dropped=$$(tail -1 $(ECO_USED_SPARES) | cut -d, -f1); \
	  grep -q "^check: FAIL  every spare but the [0-9]* listed fixed and tied, none clocked ([0-9]*: {$$dropped " $(ECO_FAULTS)/unlisted_check.log && \
	  grep -q "^check: 1 failed" $(ECO_FAULTS)/unlisted_check.log && \
	  grep -q "^spares: FAIL $$dropped .* not listed as used" $(ECO_FAULTS)/unlisted_list.log && \
	  test $$(grep "^spares: FAIL" $(ECO_FAULTS)/unlisted_list.log | grep -vc "^spares: FAIL $$dropped ") -eq 0

# The list with two more rows, an instance that is no spare and a spare that
# the change leaves unused: the check of the listed spares must fail on both.
spares-eco-misnamed: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	@mkdir -p $(ECO_FAULTS)
	module=$$(sed -n '2s/^spare_\([0-9]*\)_.*/\1/p' $(ECO_USED_SPARES)); test -n "$$module" && \
	  { cat $(ECO_USED_SPARES); echo "spare_$${module}_buffer,no function,"; echo 'u_out_stage.sb_overrun$$_DFFE_PP0P_,no function,'; } > $(ECO_FAULTS)/misnamed.csv
	! STAGE=routed LAYOUT_DEF=$(ECO_LAYOUT)/final.def USED_SPARES=$(ECO_FAULTS)/misnamed.csv $(SPARE_CHECK) > $(ECO_FAULTS)/misnamed_check.log 2>&1
	grep "FAIL" $(ECO_FAULTS)/misnamed_check.log
	grep -q "^check: FAIL  every one of the [0-9]* listed spares fixed and in use (2: .*_buffer listed as used, but its output drives nothing.* is no spare of the layout" $(ECO_FAULTS)/misnamed_check.log
	grep -q "^check: 1 failed" $(ECO_FAULTS)/misnamed_check.log

# Copies of the change's DEF with one pin of the used flop moved by sed: its
# clock to a leaf of clk_fft, to a gated clk_dsp leaf and to a full leaf
# behind its own gate, its scan input, reset and scan enable to its module's
# tie-low. Each must fail the floorplan check on the flop's rule for that pin,
# and the leaves come from release 2.1's tree, which the change keeps.
ECO_DOCTORED = build/release-2.2/spares-doctored
OTHER_CLOCK_LEAF ?= clknet_leaf_32__000371_
GATED_LEAF ?= clknet_leaf_47__000368_
FULL_LEAF ?= clknet_leaf_16__000365_
DOCTORED_FLOP = $(shell awk -F, 'NR > 1 && $$3 != "" { print $$1; exit }' $(ECO_USED_SPARES) 2>/dev/null)
DOCTORED_TIE = $(firstword $(subst _flop_, ,$(DOCTORED_FLOP)))_low_0

# $(1) names the copy, $(2) is the pin and $(3) the net it moves to.
define doctor_flop
	@mkdir -p $(ECO_DOCTORED)
	test -n "$(DOCTORED_FLOP)"
	sed -E -e 's/ ?\( $(DOCTORED_FLOP) $(2) \)//' -e 's/^( *- $(3) )/\1( $(DOCTORED_FLOP) $(2) ) /' \
	  $(ECO_LAYOUT)/final.def > $(ECO_DOCTORED)/$(1).def
	test $$(diff $(ECO_LAYOUT)/final.def $(ECO_DOCTORED)/$(1).def | grep -c '^>') -eq 2
	! STAGE=routed LAYOUT_DEF=$(ECO_DOCTORED)/$(1).def USED_SPARES=$(ECO_USED_SPARES) $(SPARE_CHECK) > $(ECO_DOCTORED)/$(1).log 2>&1
	grep "FAIL" $(ECO_DOCTORED)/$(1).log
endef

spares-eco-doctored: spares-eco-doctored-clock spares-eco-doctored-gated spares-eco-doctored-fanout \
  spares-eco-doctored-scan-in spares-eco-doctored-reset spares-eco-doctored-scan-enable

.PHONY: spares-eco-doctored-clock spares-eco-doctored-gated spares-eco-doctored-fanout
.PHONY: spares-eco-doctored-scan-in spares-eco-doctored-reset spares-eco-doctored-scan-enable

# The flop joins clk_fft, so its chain also mixes two domains.
spares-eco-doctored-clock: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	$(call doctor_flop,clock,CLK,$(OTHER_CLOCK_LEAF))
	grep -q "^check: FAIL  $(DOCTORED_FLOP) clock on leaf $(OTHER_CLOCK_LEAF) ([0-9] loads of 8) behind u_occ_fft.u_gate.u_cell in clk_fft, " $(ECO_DOCTORED)/clock.log
	grep -q "^check: FAIL  chain [0-9] from scan_in to scan_out, [0-9]* registers in clk_dsp clk_fft$$" $(ECO_DOCTORED)/clock.log
	grep -q "^check: 2 failed" $(ECO_DOCTORED)/clock.log

spares-eco-doctored-gated: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	$(call doctor_flop,gated,CLK,$(GATED_LEAF))
	grep -q "^check: FAIL  $(DOCTORED_FLOP) clock on leaf $(GATED_LEAF) ([0-9] loads of 8) behind u_dsp_core.u_datapath_gate.u_cell in clk_dsp, " $(ECO_DOCTORED)/gated.log
	grep -q "^check: 1 failed" $(ECO_DOCTORED)/gated.log

spares-eco-doctored-fanout: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	$(call doctor_flop,fanout,CLK,$(FULL_LEAF))
	grep -q "^check: FAIL  $(DOCTORED_FLOP) clock on leaf $(FULL_LEAF) (9 loads of 8) behind u_occ_dsp.u_gate.u_cell in clk_dsp, " $(ECO_DOCTORED)/fanout.log
	grep -q "^check: 1 failed" $(ECO_DOCTORED)/fanout.log

# Out of the chain, the flop also cuts it at the link before it.
spares-eco-doctored-scan-in: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	$(call doctor_flop,scan_in,SCD,$(DOCTORED_TIE))
	grep -q "^check: FAIL  $(DOCTORED_FLOP) scan enable from port scan_en, .* linked from logic 0 (no domain) to " $(ECO_DOCTORED)/scan_in.log
	grep -q "^check: FAIL  every scan flop but the unused spares in exactly one chain" $(ECO_DOCTORED)/scan_in.log
	! STAGE=routed LAYOUT_DEF=$(ECO_DOCTORED)/scan_in.def USED_SPARES=$(ECO_USED_SPARES) SPARE_LIST=$(ECO_DOCTORED)/scan_in.csv $(SPARE_LISTING) > $(ECO_DOCTORED)/scan_in_list.log 2>&1
	grep -q "^spares: FAIL $(DOCTORED_FLOP) scan enable from port scan_en, .* linked from logic 0 (no domain) to " $(ECO_DOCTORED)/scan_in_list.log
	grep -q "^spares: 1 faults" $(ECO_DOCTORED)/scan_in_list.log

spares-eco-doctored-reset: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	$(call doctor_flop,reset,RESET_B,$(DOCTORED_TIE))
	grep -q "^check: FAIL  $(DOCTORED_FLOP) reset from logic 0 " $(ECO_DOCTORED)/reset.log
	grep -q "^check: 1 failed" $(ECO_DOCTORED)/reset.log

spares-eco-doctored-scan-enable: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES)
	$(call doctor_flop,scan_enable,SCE,$(DOCTORED_TIE))
	grep -q "^check: FAIL  $(DOCTORED_FLOP) scan enable from logic 0, " $(ECO_DOCTORED)/scan_enable.log
	grep -q "^check: 1 failed" $(ECO_DOCTORED)/scan_enable.log
