include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
include flow/libraries.mk
DESIGN_NAME ?= dab_demod
FLOW_BUILD = build/flow
STAGES = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
STAMPS = $(FLOW_BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_NAME=$(DESIGN_NAME)

RTL_FILES = rtl/files.f $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f 2>/dev/null)
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = flow/config.mk flow/outline.mk flow/libraries.mk flow/floorplan.tcl flow/pins.tcl flow/clock_domains.tcl flow/scan_replace.tcl flow/tie_cells.tcl flow/tracks.tcl flow/rows.tcl flow/clock_roots.tcl flow/power_grid.tcl
PLACE_INPUTS = flow/config.mk flow/libraries.mk flow/scan_stitch.tcl flow/clock_domains.tcl flow/rom_padding.tcl flow/spare_area.tcl flow/spare_cells.tcl flow/spare_plan.csv flow/global_place_prepare.tcl
CTS_INPUTS = flow/config.mk flow/libraries.mk flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl flow/clock_tree_queries.tcl flow/clock_domains.tcl $(LAYOUT_SETTINGS_TCL) $(ESTIMATE_SETTINGS_TCL) $(CONSTRAINTS)
ROUTE_INPUTS = flow/config.mk flow/libraries.mk flow/global_route_layers.tcl flow/port_buffers.tcl flow/input_antennas.tcl flow/input_antenna_count.tcl flow/route_finish.tcl flow/sram_slew.tcl flow/clock_tree_queries.tcl $(ROUTED_REPAIR_TCL)

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so each stage follows the content of its inputs rather than dates.
# The cell Liberty revisions count as inputs too. Inputs under the clone are
# named from its top, so that a build copied to another clone stays current.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(patsubst $(CURDIR)/%,%,$(1)) > $@.new
	@echo "cell revisions $(SLOW_CELL_REVISION) $(FAST_CELL_REVISION)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Clock insertion, skew and the worst paths of one stage, for every mode at
# both corners: $(1) is the stage, $(2) the parasitics (placement,
# global_routing or extracted). REPORT_REVISION times a layout on another
# cell revision than the one it was built on, whose reports end in its name.
REPORT_REVISION ?= $(SLOW_CELL_REVISION)
REPORT_SUFFIX = $(if $(filter $(REPORT_REVISION),$(SLOW_CELL_REVISION)),,_$(REPORT_REVISION))
define stage_reports
	@mkdir -p $(FLOW_BUILD)/reports
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    cells=$(if $(REPORT_SUFFIX),$(CELL_LIB_DIR_$(REPORT_REVISION)),$(SLOW_CELL_LIB_DIR)); \
	    if [ $$corner = fast ]; then cells=$(if $(REPORT_SUFFIX),$(CELL_LIB_DIR_$(REPORT_REVISION)),$(FAST_CELL_LIB_DIR)); fi; \
	    STAGE=$(CURDIR)/$(STAGES)/$(1) MODE=$$mode CORNER=$$corner PARASITICS=$(2) CELL_LIB_DIR=$$cells \
	      $(LAYOUT_SCRIPT) flow/report_clock_tree.tcl > $(FLOW_BUILD)/reports/$(1)_$${mode}_$${corner}$(REPORT_SUFFIX).txt 2>&1 & \
	  done; \
	done; wait
	@grep -h "^clocks: .* all \|^worst slack" $(foreach mode,func shift capture,$(foreach corner,slow fast,$(FLOW_BUILD)/reports/$(1)_$(mode)_$(corner)$(REPORT_SUFFIX).txt))
endef

.PHONY: synth floorplan place timing picture check-floorplan flow-ci cts timing-cts grt timing-grt route timing-route check-input-antennas gds picture-final runs-picture trial-picture clock-crossings clock-crossings-bad FORCE

# SYNTHESIS
synth: build/synth/$(DESIGN_NAME).v

$(STAMPS)/synth.sha: FORCE
	$(call hash_inputs,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

build/synth/$(DESIGN_NAME).v: $(STAMPS)/synth.sha
	@mkdir -p build/synth/units
	$(SYNTHESIZE) $(DESIGN_NAME) rtl/files.f build/synth constraints/func.sdc record > build/synth/synth.log 2>&1 || (tail -20 build/synth/synth.log; exit 1)
	$(SYNTHESIZE) $(DESIGN_NAME) rtl/files.f build/synth/units constraints/func.sdc units > build/synth/units/synth.log 2>&1 || (tail -20 build/synth/units/synth.log; exit 1)
	@grep "FLOW-040" build/synth/synth.log

# FLOORPLAN
floorplan: $(STAGES)/2_floorplan.def

$(STAMPS)/floorplan.sha: build/synth/$(DESIGN_NAME).v FORCE
	$(call hash_inputs,build/synth/$(DESIGN_NAME).v $(CONSTRAINTS) $(FLOORPLAN_INPUTS))

$(STAGES)/2_floorplan.def: $(STAMPS)/floorplan.sha
	$(ORFS) synth
	$(ORFS) do-floorplan
	STAGE=$(CURDIR)/$(STAGES)/2_floorplan $(LAYOUT_SCRIPT) flow/write_def.tcl

# PLACEMENT
place: $(STAGES)/3_place.def

$(STAMPS)/place.sha: $(STAGES)/2_floorplan.def FORCE
	$(call hash_inputs,$(STAGES)/2_floorplan.def $(PLACE_INPUTS))

$(STAGES)/3_3_place_gp.def: $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE=$(CURDIR)/$(STAGES)/3_3_place_gp $(LAYOUT_SCRIPT) flow/write_def.tcl

$(STAGES)/3_place.def: $(STAGES)/3_3_place_gp.def
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE=$(CURDIR)/$(STAGES)/3_place $(LAYOUT_SCRIPT) flow/write_def.tcl

# TIMING AT PLACEMENT
timing: $(STAGES)/3_place.def
	STAGE=$(CURDIR)/$(STAGES)/3_place MODE=func CELL_LIB_DIR=$(SLOW_CELL_LIB_DIR) $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(FLOW_BUILD)/timing_place.txt 2>&1
	@grep "^timing:" $(FLOW_BUILD)/timing_place.txt

# CLOCK TREE
cts: $(STAGES)/4_cts.def

$(STAMPS)/cts.sha: $(STAGES)/3_place.def FORCE
	$(call hash_inputs,$(STAGES)/3_place.def $(CTS_INPUTS))

$(STAGES)/4_cts.def: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	STAGE=$(CURDIR)/$(STAGES)/4_cts $(LAYOUT_SCRIPT) flow/write_def.tcl

timing-cts: $(STAGES)/4_cts.def flow/report_clock_tree.tcl flow/parasitics.tcl
	$(call stage_reports,4_cts,placement)

# ROUTING
route: $(STAGES)/5_route.def

$(STAMPS)/route.sha: $(STAGES)/4_cts.def FORCE
	$(call hash_inputs,$(STAGES)/4_cts.def $(ROUTE_INPUTS))

$(STAGES)/5_route.def: $(STAMPS)/route.sha
	$(ORFS) do-route
	$(MAKE) --no-print-directory check-input-antennas INPUT_ANTENNA_STAGE=5_route
	STAGE=$(CURDIR)/$(STAGES)/5_route $(LAYOUT_SCRIPT) flow/write_def.tcl

# GLOBAL ROUTE
# The first step of routing on its own, to judge a layout on global-route
# parasitics before detailed routing.
grt: $(STAGES)/5_1_grt.def

$(STAGES)/5_1_grt.def: $(STAMPS)/route.sha
	$(ORFS) do-5_1_grt
	STAGE=$(CURDIR)/$(STAGES)/5_1_grt $(LAYOUT_SCRIPT) flow/write_def.tcl

timing-grt: $(STAGES)/5_1_grt.def flow/report_clock_tree.tcl flow/parasitics.tcl
	$(call stage_reports,5_1_grt,global_routing)

timing-route: $(STAGES)/5_route.def flow/report_clock_tree.tcl flow/parasitics.tcl
	$(call stage_reports,5_route,extracted)

# CLOCK CROSSINGS
# Clock nets across the middle SRAM row outside the channel, with their sink
# counts on each side. CROSSINGS_STAGE picks the layout (4_cts or 5_route);
# any crossing fails.
CROSSINGS_STAGE ?= 4_cts
CROSSINGS_DEF = $(STAGES)/$(CROSSINGS_STAGE).def

clock-crossings: $(CROSSINGS_DEF) scripts/clock_crossings.tcl
	@LAYOUT_DEF=$< openroad -no_splash -exit scripts/clock_crossings.tcl > $(FLOW_BUILD)/crossings_$(CROSSINGS_STAGE).txt 2>&1; \
	  status=$$?; grep "^crossings:" $(FLOW_BUILD)/crossings_$(CROSSINGS_STAGE).txt; exit $$status

# The same check on a copy of the layout with one south register moved north
# of the row, which must fail.
clock-crossings-bad: $(STAGES)/$(CROSSINGS_STAGE).def scripts/clock_crossings.tcl scripts/clock_crossings_bad.tcl
	LAYOUT_DEF=$< DOCTORED_DEF=$(FLOW_BUILD)/crossings_doctored.def openroad -no_splash -exit scripts/clock_crossings_bad.tcl > $(FLOW_BUILD)/crossings_doctored.log 2>&1
	@grep "^doctored:" $(FLOW_BUILD)/crossings_doctored.log
	@if LAYOUT_DEF=$(FLOW_BUILD)/crossings_doctored.def openroad -no_splash -exit scripts/clock_crossings.tcl > $(FLOW_BUILD)/crossings_doctored.txt 2>&1; then \
	  echo "crossings: the doctored layout passed"; exit 1; fi
	@grep "^crossings:" $(FLOW_BUILD)/crossings_doctored.txt

# INPUT ANTENNA COUNT
# Exactly one diode on each input port's net, in any stage from global routing
# on. The routing hook counts them too, as it places them.
INPUT_ANTENNA_STAGE ?= 5_route

check-input-antennas:
	STAGE=$(CURDIR)/$(STAGES)/$(INPUT_ANTENNA_STAGE) $(LAYOUT_SCRIPT) flow/check_input_antennas.tcl

# FINAL LAYOUT
# The GDS merge of the cells and SRAMs runs in KLayout.
gds: $(FLOW_BUILD)/final.gds

$(STAMPS)/final.sha: $(STAGES)/5_route.def FORCE
	$(call hash_inputs,$(STAGES)/5_route.def)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds &: $(STAMPS)/final.sha
	$(ORFS) do-final
	$(ORFS) do-gds
	cp $(STAGES)/6_final.def $(FLOW_BUILD)/final.def
	cp $(STAGES)/6_final.gds $(FLOW_BUILD)/final.gds

picture-final: $(FLOW_BUILD)/$(DESIGN_NAME)_final.png

$(FLOW_BUILD)/$(DESIGN_NAME)_final.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ openroad -no_splash -exit flow/picture.tcl

# FLOORPLAN CHECK
check-floorplan: $(STAGES)/2_floorplan.def $(STAGES)/3_place.def
	STAGE=floorplan LAYOUT_DEF=$(STAGES)/2_floorplan.def SPARES_DEF=$(STAGES)/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl
	STAGE=placed LAYOUT_DEF=$(STAGES)/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl

# SPARE CELLS
# The list of the routed block's spares, each with its place and tied inputs.
SPARES = build/spares
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

.PHONY: spares spares-doctored
spares: $(FLOW_BUILD)/final.def scripts/spare_list.tcl scripts/spare_queries.tcl
	@mkdir -p $(SPARES)
	LAYOUT_DEF=$(FLOW_BUILD)/final.def SPARE_LIST=$(SPARES)/spares.csv openroad -no_splash -exit scripts/spare_list.tcl > $(SPARES)/spares.log 2>&1; \
	  status=$$?; grep "^spares:" $(SPARES)/spares.log; exit $$status
	$(PYTHON) scripts/spare_picture.py $(FLOW_BUILD)/final.def $(SPARES)/spares.png 1400 $(PICTURE_LEFS)

# The floorplan check and the list on a placed DEF with one spare unfixed,
# one input of another cut from its tie cell, and module 9 moved whole into
# the channel, off its planned site, which also leaves a gap. Both must fail
# on exactly these.
SPARES_DOCTORED = build/spares-doctored
MOVED_MODULE = spare_9_

# The module's cells shifted together, so that its flop_0 lands at x, y.
MOVE_MODULE = NR == FNR { if ($$2 == module "flop_0" && $$5 == "FIXED") { dx = x - $$7; dy = y - $$8 } next } \
  index($$2, module) == 1 && $$5 == "FIXED" { $$7 += dx; $$8 += dy } { print }

spares-doctored: $(STAGES)/3_place.def
	@mkdir -p $(SPARES_DOCTORED)
	awk -v module=$(MOVED_MODULE) -v x=1292640 -v y=529200 '$(MOVE_MODULE)' $< $< | \
	  sed -E -e '/^ *- spare_0_nand2 /s/\+ FIXED/+ PLACED/' -e 's/ \( spare_1_xor2 A \)//' > $(SPARES_DOCTORED)/3_place.def
	test $$(diff $< $(SPARES_DOCTORED)/3_place.def | grep -c '^>') -eq 20
	! STAGE=placed LAYOUT_DEF=$(SPARES_DOCTORED)/3_place.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(SPARES_DOCTORED)/check.log 2>&1
	grep "FAIL" $(SPARES_DOCTORED)/check.log
	grep -q "^check: FAIL  every spare fixed and tied, none clocked (2: " $(SPARES_DOCTORED)/check.log
	grep -q "^check: FAIL  no spare in the channel, its mouths or the keep-out (18)" $(SPARES_DOCTORED)/check.log
	grep -q "^check: FAIL  every point of the rows within [0-9.]* um of a spare module" $(SPARES_DOCTORED)/check.log
	grep -q "^check: FAIL  the plan's $(SPARE_PLAN_COUNT) spare modules, each under [0-9.]* um from its site .* (1: {spare_9 [0-9.]* um from its site " $(SPARES_DOCTORED)/check.log
	grep -q "^check: 4 failed" $(SPARES_DOCTORED)/check.log
	! LAYOUT_DEF=$(SPARES_DOCTORED)/3_place.def SPARE_LIST=$(SPARES_DOCTORED)/spares.csv openroad -no_splash -exit scripts/spare_list.tcl > $(SPARES_DOCTORED)/list.log 2>&1
	grep -q "^spares: FAIL spare_9 [0-9.]* um from its site " $(SPARES_DOCTORED)/list.log
	grep -q "^spares: 3 faults" $(SPARES_DOCTORED)/list.log

# The same on a placed DEF whose hold-delay cells are taken out of one
# module, cut from the tie of a second, moved 100 um east in a third and
# swapped for a shorter delay cell in a fourth. The floorplan check must fail
# on the modules' cells, places and ties, and the list once for each.
.PHONY: spares-doctored-delay
spares-doctored-delay: $(STAGES)/3_place.def
	@mkdir -p $(SPARES_DOCTORED)
	awk '$$2 == "spare_5_delay" && $$5 == "FIXED" { $$7 += 100000 } { print }' $< | \
	  sed -E -e '/^ *- spare_3_delay /d' -e 's/ \( spare_[34]_delay A \)//' \
	    -e 's/^( *- spare_6_delay )sg13g2_dlygate4sd3_1 /\1sg13g2_dlygate4sd1_1 /' > $(SPARES_DOCTORED)/delay.def
	test $$(diff $< $(SPARES_DOCTORED)/delay.def | grep -c '^[<>]') -eq 9
	! STAGE=placed LAYOUT_DEF=$(SPARES_DOCTORED)/delay.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(SPARES_DOCTORED)/delay_check.log 2>&1
	grep "FAIL" $(SPARES_DOCTORED)/delay_check.log
	grep "^check: FAIL  [0-9]* spare modules of 18 cells, a hold-delay cell in each (2: " $(SPARES_DOCTORED)/delay_check.log | \
	  grep "{spare_3 has no delay (sg13g2_dlygate4sd3_1)}" | grep -q "{spare_6_delay is sg13g2_dlygate4sd1_1, not sg13g2_dlygate4sd3_1}"
	grep -q "^check: FAIL  every spare in its place in its module (1: {spare_5_delay at " $(SPARES_DOCTORED)/delay_check.log
	grep -q "^check: FAIL  every spare fixed and tied, none clocked (1: {spare_4_delay A open})" $(SPARES_DOCTORED)/delay_check.log
	grep -q "^check: 3 failed" $(SPARES_DOCTORED)/delay_check.log
	! LAYOUT_DEF=$(SPARES_DOCTORED)/delay.def SPARE_LIST=$(SPARES_DOCTORED)/delay.csv openroad -no_splash -exit scripts/spare_list.tcl > $(SPARES_DOCTORED)/delay_list.log 2>&1
	grep "^spares: FAIL" $(SPARES_DOCTORED)/delay_list.log
	grep -q "^spares: FAIL spare_3 has no delay " $(SPARES_DOCTORED)/delay_list.log
	grep -q "^spares: FAIL spare_4_delay A open" $(SPARES_DOCTORED)/delay_list.log
	grep -q "^spares: FAIL spare_5_delay at " $(SPARES_DOCTORED)/delay_list.log
	grep -q "^spares: FAIL spare_6_delay is sg13g2_dlygate4sd1_1, " $(SPARES_DOCTORED)/delay_list.log
	grep -q "^spares: 4 faults" $(SPARES_DOCTORED)/delay_list.log

# The same on a placed DEF with modules 55 and 56 swapped, each then about
# 270 um from its site, module 57 renumbered 97, so that the plan's module 57
# is missing and a module outside the plan stands in its place, and module
# 50's flop_0 turned to N on its FS row. The modules' boxes stay where they
# were, so both checks must fail on the site plan alone.
# The sites come from the plan that flow/config.mk names.
SPARE_PLAN_FILE = $(shell sed -n 's|^export SPARE_PLAN = $$(PROJECT_DIR)/||p' flow/config.mk)
SPARE_PLAN_COUNT = $(shell grep -c '^[0-9]' $(SPARE_PLAN_FILE))
spare_site = $$(awk -F, '$$1 == $(1) {printf "(%.2f, %.2f)", $$2, $$3}' $(SPARE_PLAN_FILE))

.PHONY: spares-doctored-plan
spares-doctored-plan: $(STAGES)/3_place.def
	@mkdir -p $(SPARES_DOCTORED)
	test -n "$(call spare_site,55)" && test -n "$(call spare_site,56)"
	sed -E -e 's/\<spare_55_/spare_swap_/g' -e 's/\<spare_56_/spare_55_/g' -e 's/\<spare_swap_/spare_56_/g' \
	  -e 's/\<spare_57_/spare_97_/g' -e '/^ *- spare_50_flop_0 /s/ FS ;/ N ;/' $< > $(SPARES_DOCTORED)/plan.def
	test $$(diff $< $(SPARES_DOCTORED)/plan.def | grep -c '^>') -eq 65
	! STAGE=placed LAYOUT_DEF=$(SPARES_DOCTORED)/plan.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(SPARES_DOCTORED)/plan_check.log 2>&1
	grep "FAIL" $(SPARES_DOCTORED)/plan_check.log
	grep "^check: FAIL  the plan's $(SPARE_PLAN_COUNT) spare modules, each under [0-9.]* um from its site .* (5: " $(SPARES_DOCTORED)/plan_check.log | \
	  grep "{spare_57 of the plan is missing}" | grep "{spare_50_flop_0 is R0 on its planned row, not MX}" | \
	  grep -q "{spare_56 [0-9.]* um from its site $(call spare_site,56)"
	grep -q "^check: 1 failed" $(SPARES_DOCTORED)/plan_check.log
	! LAYOUT_DEF=$(SPARES_DOCTORED)/plan.def SPARE_LIST=$(SPARES_DOCTORED)/plan.csv openroad -no_splash -exit scripts/spare_list.tcl > $(SPARES_DOCTORED)/plan_list.log 2>&1
	grep "^spares: FAIL" $(SPARES_DOCTORED)/plan_list.log
	grep -q "^spares: FAIL spare_57 of the plan is missing" $(SPARES_DOCTORED)/plan_list.log
	grep -q "^spares: FAIL spare_55 [0-9.]* um from its site $(call spare_site,55)" $(SPARES_DOCTORED)/plan_list.log
	grep -q "^spares: FAIL spare_56 [0-9.]* um from its site $(call spare_site,56)" $(SPARES_DOCTORED)/plan_list.log
	grep -q "^spares: FAIL spare_97 is not in the plan" $(SPARES_DOCTORED)/plan_list.log
	grep -q "^spares: FAIL spare_50_flop_0 is R0 on its planned row, not MX" $(SPARES_DOCTORED)/plan_list.log
	grep -q "^spares: 5 faults" $(SPARES_DOCTORED)/plan_list.log

# The placement hook on the floorplan with a plan whose module 30 stands
# inside ce_ram1, a module width and more from any free place. The hook must
# stop there.
.PHONY: spare-cells-fault
spare-cells-fault: $(STAGES)/2_floorplan.def flow/spare_cells.tcl scripts/spare_cells_trial.tcl
	@mkdir -p $(SPARES_DOCTORED)
	awk -F, -v OFS=, '$$1 == 30 { $$2 = "1300.000"; $$3 = "1180.980" } { print }' flow/spare_plan.csv > $(SPARES_DOCTORED)/unplaceable.csv
	test $$(diff flow/spare_plan.csv $(SPARES_DOCTORED)/unplaceable.csv | grep -c '^>') -eq 1
	! STAGE=$(CURDIR)/$(STAGES)/2_floorplan SPARE_PLAN=$(SPARES_DOCTORED)/unplaceable.csv \
	  $(LAYOUT_SCRIPT) scripts/spare_cells_trial.tcl > $(SPARES_DOCTORED)/unplaceable.log 2>&1
	grep "spare cells: no free place" $(SPARES_DOCTORED)/unplaceable.log
	grep -q "spare cells: no free place within 39.36 um of module 30's site (1300.00, 1180.98)" $(SPARES_DOCTORED)/unplaceable.log

# SPARE SITE PLAN
# flow/spare_plan.csv from the free area that the placement hook sees in the
# database before global placement: rows, halos, the channel with its mouths,
# the keep-out and the ROM's fence. Every point of the rows is aimed at within
# SPARE_TARGET um of a module, with margin under SPARE_RADIUS.
SPARE_SITES = build/spare-sites
SPARE_TARGET = 135

$(SPARE_SITES)/plan.csv: $(STAGES)/3_3_place_gp.def scripts/spare_sites.tcl scripts/spare_sites.py flow/spare_area.tcl flow/rom_padding.tcl
	@mkdir -p $(SPARE_SITES)
	STAGE=$(CURDIR)/$(STAGES)/3_2_place_iop SPARE_SITES=$(SPARE_SITES)/area.txt \
	  $(LAYOUT_SCRIPT) scripts/spare_sites.tcl > $(SPARE_SITES)/area.log 2>&1 || (tail -5 $(SPARE_SITES)/area.log; exit 1)
	grep "^spare sites:" $(SPARE_SITES)/area.log
	$(PYTHON) scripts/spare_sites.py $(SPARE_SITES)/area.txt $@ --target $(SPARE_TARGET) \
	  --source "the database before global placement (make spare-plan)"

.PHONY: spare-plan spare-plan-check spare-sites-bad
spare-plan: $(SPARE_SITES)/plan.csv
	cp $< flow/spare_plan.csv

# The committed plan must be the one that the derivation writes.
spare-plan-check: $(SPARE_SITES)/plan.csv
	cmp $< flow/spare_plan.csv

# The derivation on a free area with a line it cannot read, and on one
# without the channel.
spare-sites-bad: $(SPARE_SITES)/plan.csv
	sed '3s/^module /modules /' $(SPARE_SITES)/area.txt > $(SPARE_SITES)/bad_line.txt
	! $(PYTHON) scripts/spare_sites.py $(SPARE_SITES)/bad_line.txt $(SPARE_SITES)/bad.csv --target $(SPARE_TARGET) --source bad \
	  > $(SPARE_SITES)/bad_line.log 2>&1
	grep -q "bad_line.txt:3: cannot read 'modules " $(SPARE_SITES)/bad_line.log
	grep -v "^channel " $(SPARE_SITES)/area.txt > $(SPARE_SITES)/no_channel.txt
	! $(PYTHON) scripts/spare_sites.py $(SPARE_SITES)/no_channel.txt $(SPARE_SITES)/bad.csv --target $(SPARE_TARGET) --source bad \
	  > $(SPARE_SITES)/no_channel.log 2>&1
	grep -q "no channel line in" $(SPARE_SITES)/no_channel.log
	test ! -e $(SPARE_SITES)/bad.csv

# METAL-ONLY CHANGE REHEARSAL
# Not part of a release. flow/spare_eco.tcl moves ECO_PIN behind the inverter
# pair of the nearest spare module on the release's routed database, with no
# placement and no new cell, and routes the touched nets again. The stock
# final stages then write the DEF and GDS of the variant "eco", and the
# sign-off judges it with base layers, placement, logic, pins and outline
# frozen against the release's DEF (signoff/dab_demod_eco.toml). The spare
# list of the changed DEF must fault exactly the two used inverters, each for
# its input off its tie and its output in use.
ECO_PIN ?= u_axi_regs.config_gain[0]$$_DFFE_PP0P_/D
ECO_STAGES = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/eco
ECO_BUILD = build/eco

.PHONY: spare-eco spare-eco-signoff spare-eco-list spare-eco-list-fault
spare-eco: $(FLOW_BUILD)/final.def flow/spare_eco.tcl flow/eco_route.tcl scripts/spare_queries.tcl
	rm -rf $(ECO_STAGES) $(ECO_BUILD)
	mkdir -p $(ECO_STAGES) $(ECO_BUILD)
	ECO_START=$(STAGES)/6_final.odb ECO_PIN='$(ECO_PIN)' ECO_OUT=$(ECO_STAGES)/6_1_fill.odb ECO_REPORTS=$(ECO_BUILD) \
	  ECO_THREADS=$(THREADS) $(LAYOUT_SCRIPT) flow/spare_eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -5 $(ECO_BUILD)/eco.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/eco.log
	cp $(STAGES)/6_final.sdc $(ECO_STAGES)/6_1_fill.sdc
	cp $(STAGES)/6_final.sdc $(ECO_STAGES)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_BUILD)/final.log 2>&1 || { tail -5 $(ECO_BUILD)/final.log; exit 1; }
	cp $(ECO_STAGES)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_STAGES)/6_final.gds $(ECO_BUILD)/final.gds

spare-eco-signoff: spare-eco
	signoff run signoff/dab_demod_eco.toml -j $(THREADS) --record --out build/signoff-dab_demod_eco > $(ECO_BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -3 $(ECO_BUILD)/signoff.log; exit $$status
	$(MAKE) --no-print-directory spare-eco-list

ECO_LIST_DEF ?= $(ECO_BUILD)/final.def
ECO_LIST ?= $(ECO_BUILD)/spares

spare-eco-list:
	@mkdir -p $(ECO_LIST)
	LAYOUT_DEF=$(ECO_LIST_DEF) SPARE_LIST=$(ECO_LIST)/spares.csv openroad -no_splash -exit scripts/spare_list.tcl > $(ECO_LIST)/spares.log 2>&1; \
	  status=$$?; grep "^spares:" $(ECO_LIST)/spares.log; test $$status -ne 0
	module=$$(sed -n 's/^eco: .* behind spare module \([0-9]*\),.*/\1/p' $(ECO_BUILD)/eco.log); \
	  test -n "$$module" && test $$(grep -c "^spares: FAIL spare_$${module}_inv_\(small\|large\) " $(ECO_LIST)/spares.log) -eq 4 && \
	  grep -q "^spares: 4 faults" $(ECO_LIST)/spares.log

# The same list check on the release's own DEF, where no spare is used, must fail.
spare-eco-list-fault:
	! $(MAKE) --no-print-directory spare-eco-list ECO_LIST_DEF=$(FLOW_BUILD)/final.def ECO_LIST=$(ECO_BUILD)/release-spares

# With the two inverters listed as used (ECO_USED), the floorplan check and
# the list of the changed DEF pass. Listed without the second inverter, both
# must fail on that inverter alone.
ECO_USED = $(ECO_BUILD)/used_spares.csv

.PHONY: spare-eco-list-used spare-eco-list-unlisted
$(ECO_USED): $(ECO_BUILD)/eco.log
	module=$$(sed -n 's/^eco: .* behind spare module \([0-9]*\),.*/\1/p' $<); test -n "$$module" && \
	  printf 'instance,function,joins\nspare_%s_inv_small,%s inverted,\nspare_%s_inv_large,%s restored,\n' \
	    $$module '$(ECO_PIN)' $$module '$(ECO_PIN)' > $@

spare-eco-list-used: $(ECO_USED)
	@mkdir -p $(ECO_LIST)
	STAGE=routed LAYOUT_DEF=$(ECO_BUILD)/final.def USED_SPARES=$(ECO_USED) openroad -no_splash -exit scripts/check_floorplan.tcl > $(ECO_LIST)/check_used.log 2>&1; \
	  status=$$?; grep "FAIL\|listed\|^check: all" $(ECO_LIST)/check_used.log; test $$status -eq 0
	LAYOUT_DEF=$(ECO_BUILD)/final.def USED_SPARES=$(ECO_USED) SPARE_LIST=$(ECO_LIST)/spares_used.csv openroad -no_splash -exit scripts/spare_list.tcl > $(ECO_LIST)/spares_used.log 2>&1; \
	  status=$$?; grep "^spares: \(FAIL\|used\|every spare\)" $(ECO_LIST)/spares_used.log; test $$status -eq 0

spare-eco-list-unlisted: $(ECO_USED)
	@mkdir -p $(ECO_LIST)
	head -2 $(ECO_USED) > $(ECO_LIST)/used_but_one.csv
	! STAGE=routed LAYOUT_DEF=$(ECO_BUILD)/final.def USED_SPARES=$(ECO_LIST)/used_but_one.csv openroad -no_splash -exit scripts/check_floorplan.tcl > $(ECO_LIST)/check_unlisted.log 2>&1
	! LAYOUT_DEF=$(ECO_BUILD)/final.def USED_SPARES=$(ECO_LIST)/used_but_one.csv SPARE_LIST=$(ECO_LIST)/spares_unlisted.csv openroad -no_splash -exit scripts/spare_list.tcl > $(ECO_LIST)/spares_unlisted.log 2>&1
	grep "FAIL" $(ECO_LIST)/check_unlisted.log $(ECO_LIST)/spares_unlisted.log
	large=$$(sed -n '3s/,.*//p' $(ECO_USED)); test -n "$$large" && \
	  grep -q "^check: FAIL  every spare but the 1 listed fixed and tied, none clocked (2: {$$large " $(ECO_LIST)/check_unlisted.log && \
	  grep -q "^check: 1 failed" $(ECO_LIST)/check_unlisted.log && \
	  test $$(grep -c "^spares: FAIL $$large " $(ECO_LIST)/spares_unlisted.log) -eq 2 && \
	  grep -q "^spares: 2 faults" $(ECO_LIST)/spares_unlisted.log

# README PICTURE
# The small routed picture that the README shows, written into runs/.
runs-picture: $(FLOW_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=runs/routed.png PICTURE_WIDTH=700 openroad -no_splash -exit flow/picture.tcl

# PICTURE
picture: $(FLOW_BUILD)/$(DESIGN_NAME).png

# The placement's density over the floorplan, for a trial's record.
trial-picture: $(STAGES)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=runs/trial-4.0.png PICTURE_WIDTH=700 PICTURE_DENSITY=1 openroad -no_splash -exit flow/picture.tcl

$(FLOW_BUILD)/$(DESIGN_NAME).png: $(STAGES)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ openroad -no_splash -exit flow/picture.tcl

# CI
# The flow through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply
# pin that is not connected.
flow-ci: $(STAGES)/3_3_place_gp.def
	for mode in func shift capture; do \
	  STAGE=$(CURDIR)/$(STAGES)/3_3_place_gp MODE=$$mode $(LAYOUT_SCRIPT) flow/ci_checks.tcl > $(FLOW_BUILD)/ci_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/ci_$$mode.log; exit 1; }; \
	  grep "^ci:" $(FLOW_BUILD)/ci_$$mode.log; \
	  grep -qx "ci: all passed" $(FLOW_BUILD)/ci_$$mode.log || exit 1; \
	done
	@! grep -E "ERROR|^Error|STA-036[3-6]|STA-0473|^ci: FAIL" $(FLOW_BUILD)/ci_*.log
