# ECO OF RELEASE 1.1
# Hold delay cells on the routed release 1.0 database, so that the block
# keeps its hold margin on both cell Liberty revisions: the flow platform's
# copy (0.1.3), which release 1.0 is signed off on, and the kit folder's own
# (0.1.4). Release 1.0's scripts and database stay as they are. ECO, the
# stage's build folder, is set in the Makefile, whose views read it first.
ECO_STAGES = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/eco
ECO_START = $(STAGES)/6_final.odb
ECO_HOLD_MARGIN = 0.06
ECO_REVISIONS = 0.1.3 0.1.4
ECO_MODES = func shift capture

# LIBRARIES
# $(1) is the revision and $(2) the corner: slow or fast.
PLATFORM_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_CELL_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib
eco_cell_dir = $(if $(filter 0.1.3,$(1)),$(PLATFORM_CELL_LIBS),$(KIT_CELL_LIBS))
eco_libs = $(call eco_cell_dir,$(1))/sg13g2_stdcell_$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).lib \
  $(foreach sram,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m55C).lib)
eco_spef = $(SLACK_RUN)/parasitics/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef

# TIMING SESSIONS
# One session a revision, mode and corner, side by side: $(1) is the
# database, $(2) the corner's SPEF, $(3) the corner, $(4) min or max, $(5)
# the log prefix and $(6) the pin list or none.
define eco_sessions
	@mkdir -p $(ECO)/timing
	for revision in $(ECO_REVISIONS); do \
	  for mode in $(ECO_MODES); do \
	    libs="$(call eco_libs,0.1.3,$(3))"; \
	    if [ $$revision = 0.1.4 ]; then libs="$(call eco_libs,0.1.4,$(3))"; fi; \
	    ECO_LIBS="$$libs" ECO_DB=$(1) ECO_SPEF=$(2) ECO_MODE=$$mode ECO_CORNER=$(3) ECO_DELAY=$(4) \
	      ECO_MARGIN=$(ECO_HOLD_MARGIN) ECO_REVISION=$$revision $(if $(filter none,$(6)),,ECO_PINS=$(6)) \
	      $(LAYOUT_SCRIPT) eco/endpoints.tcl > $(ECO)/timing/$(5)_$${revision}_$${mode}_$(3).log 2>&1 & \
	  done; \
	done; wait
	! grep -E "^Error|ERROR" $(ECO)/timing/$(5)_*_$(3).log
	grep -h "^eco: worst\|^eco: .* endpoints under" $(ECO)/timing/$(5)_*_$(3).log
endef

ECO_HOLD_LOGS = $(foreach revision,$(ECO_REVISIONS),$(foreach mode,$(ECO_MODES),$(ECO)/timing/start_$(revision)_$(mode)_fast.log))
ECO_SETUP_LOGS = $(foreach revision,$(ECO_REVISIONS),$(foreach mode,$(ECO_MODES),$(ECO)/timing/start_$(revision)_$(mode)_slow.log))

# SELECTION
# Endpoints under the margin on either revision at the fast corner, from the
# sign-off's extraction of the start layout, and their setup slack at the
# slow corner, which bounds the delay that each may take.
$(ECO)/cells.txt: $(FLOW_BUILD)/final.def $(SLACK_RUN)/report.json eco/endpoints.tcl eco/select_pins.py eco/eco.mk $(CONSTRAINTS)
	$(call eco_sessions,$(ECO_START),$(call eco_spef,fast),fast,min,start,none)
	$(PYTHON) eco/select_pins.py --margin $(ECO_HOLD_MARGIN) --pins $(ECO)/pins.txt --hold $(ECO_HOLD_LOGS)
	$(call eco_sessions,$(ECO_START),$(call eco_spef,slow),slow,max,start,$(ECO)/pins.txt)
	$(PYTHON) eco/select_pins.py --margin $(ECO_HOLD_MARGIN) --pins $(ECO)/pins.txt --cells $@.new \
	  --hold $(ECO_HOLD_LOGS) --setup $(ECO_SETUP_LOGS)
	mv $@.new $@

# EDIT, PLACEMENT AND ROUTING
# The new cells, their placement, fill and the incremental route, written as
# the fill stage of the eco variant, whose final stage and GDS the flow makes.
$(ECO_STAGES)/6_1_fill.odb: $(ECO)/cells.txt eco/hold_delay.tcl
	@mkdir -p $(ECO_STAGES) $(ECO)/reports
	ECO_LIBS="$(call eco_libs,0.1.3,slow)" ECO_START=$(ECO_START) ECO_CELLS=$(ECO)/cells.txt \
	  ECO_RESULT=$@.new ECO_REPORTS=$(CURDIR)/$(ECO)/reports FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
	  $(LAYOUT_SCRIPT) eco/hold_delay.tcl > $(ECO)/edit.log 2>&1 || { tail -20 $(ECO)/edit.log; exit 1; }
	grep "^eco: [0-9]* delay cells" $(ECO)/edit.log
	cp $(STAGES)/6_final.sdc $(ECO_STAGES)/6_1_fill.sdc
	mv $@.new $@

$(ECO)/final.def $(ECO)/final.gds &: $(ECO_STAGES)/6_1_fill.odb
	cp $(STAGES)/6_final.sdc $(ECO_STAGES)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	cp $(ECO_STAGES)/6_final.def $(ECO)/final.def
	cp $(ECO_STAGES)/6_final.gds $(ECO)/final.gds

.PHONY: eco
eco: $(ECO)/final.def

# PROJECT CHECKS OF THE RESULT
# Scan shift through every chain of the ECO's netlist, the clock trees
# against their targets on both revisions, and the clock nets across the
# middle SRAM row. The reset run and the controllers are simulated from the
# RTL, which the ECO leaves as it is, and the floorplan and placed stages are
# release 1.0's own.
.PHONY: eco-scan-sim eco-clock-reports eco-clock-check eco-clock-crossings

eco-scan-sim: $(ECO)/final.def
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(ECO_STAGES)/6_final.odb SCAN_BUILD=$(ECO)/scan

ECO_CLOCK_REPORTS = $(ECO)/clock-reports

eco-clock-reports: $(ECO)/final.def flow/report_clock_tree.tcl
	for revision in $(ECO_REVISIONS); do \
	  mkdir -p $(ECO_CLOCK_REPORTS)/$$revision; \
	  cells=$(PLATFORM_CELL_LIBS); \
	  if [ $$revision = 0.1.4 ]; then cells=$(KIT_CELL_LIBS); fi; \
	  for mode in func shift capture; do \
	    for corner in slow fast; do \
	      STAGE=$(CURDIR)/$(ECO_STAGES)/6_final MODE=$$mode CORNER=$$corner PARASITICS=extracted CELL_LIB_DIR=$$cells \
	        $(LAYOUT_SCRIPT) flow/report_clock_tree.tcl > $(ECO_CLOCK_REPORTS)/$$revision/6_final_$${mode}_$${corner}.txt 2>&1 & \
	    done; \
	  done; \
	done; wait

eco-clock-check: eco-clock-reports
	status=0; \
	for revision in $(ECO_REVISIONS); do \
	  echo "clock check on cell Liberty $$revision"; \
	  $(PYTHON) scripts/check_clocks.py $(ECO_CLOCK_REPORTS)/$$revision 6_final || status=1; \
	done; \
	exit $$status

eco-clock-crossings: $(ECO)/final.def scripts/clock_crossings.tcl
	@LAYOUT_DEF=$(ECO)/final.def openroad -no_splash -exit scripts/clock_crossings.tcl > $(ECO)/crossings.txt 2>&1; \
	  status=$$?; grep "^crossings:" $(ECO)/crossings.txt; exit $$status
