# Top Makefile of dab_demod. The tool invocations live in tools/.

SIGNOFF = signoff run signoff/dab_demod.toml -j $(THREADS)
PYTHON ?= python3
THREADS ?= 8

.PHONY: clock-relation clock-relation-route clock-relation-holds clock-relation-doctored
.PHONY: all test tables check-tables signoff-ci early equivalence clock-check clock-faults clock-fault-unclocked power-sources views signoff views-test-models check-views-lib check-views-lib-doctored check-abstract check-abstract-doctored abstract-diode-trial

all: place

include flow/flow.mk
include tests/tests.mk
include tests/monitors.mk
include tests/correlator_proof.mk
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

test: check-tables model-test bench-taps bench-faults reference-sim reference-sim-fault occ-sim occ-sim-bound occ-sim-faults reset-sim correlator-gate correlator-gate-faults correlator-proof correlator-proof-fault signoff-ci flow-ci equivalence early check-floorplan outline-fault area-report-bad monitors monitors-faults monitors-hold-fault monitors-release21 monitors-release22

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast model takes the slow clock-to-output. The
# models come from a copy of the final constraints without set_driving_cell,
# which names the slow library and would count the port driver into every arc,
# and from the sign-off's extraction of that corner, which the views carry.
# The router writes them with MODEL_SETTINGS_TCL, read as the stock flow's
# PLATFORM_TCL, so that their hold arcs agree with OpenSTA.
#
# The views come in two sets, one for each cell Liberty revision:
# VIEW_SET=platform, the flow platform's copy (0.1.3), and VIEW_SET=kit, the
# kit folder's own (0.1.4). Each set is timed with its revision and the kit's
# SRAM views, and held to the sign-off of that set.
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
VIEW_SETS = platform kit
VIEW_SET ?= platform
VIEW_CELL_LIBS_platform = $(CELL_LIBS)
VIEW_CELL_LIBS_kit = $(KIT_LIBS)/sg13g2_stdcell/lib
VIEW_CELL_LIBS = $(or $(VIEW_CELL_LIBS_$(VIEW_SET)),$(error VIEW_SET is platform or kit))
VIEW_SLOW_LIBS = $(VIEW_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
VIEW_TYP_LIBS = $(VIEW_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
VIEW_FAST_LIBS = $(VIEW_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAM_MASTERS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
VIEW_CORNERS = slow typ fast
VIEW_LIB_FILES = SLOW_LIB_FILES="$(VIEW_SLOW_LIBS)" TYP_LIB_FILES="$(VIEW_TYP_LIBS)" FAST_LIB_FILES="$(VIEW_FAST_LIBS)"

VIEWS_STAGES = $(STAGES)
VIEWS_ORFS = $(ORFS)
VIEWS_LAYOUT = $(FLOW_BUILD)/final.def
VIEWS_CONFIG_platform = dab_demod
VIEWS_CONFIG_kit = dab_demod_kit
VIEWS_CONFIG = $(VIEWS_CONFIG_$(VIEW_SET))
VIEWS = build/views/$(VIEW_SET)

# Every timing session of the views and their checks reads the corners and
# each corner's list from the environment, so that all of them read one set of
# libraries.
export VIEW_CORNERS VIEW_SLOW_LIBS VIEW_TYP_LIBS VIEW_FAST_LIBS

# The hand-off netlist keeps the antenna diodes, which the flow's final
# netlist leaves out with the fillers, so that it names every pin of the SPEF.
VIEWS_NETLIST = $(VIEWS)/$(DESIGN_NAME).v

views-netlist: $(VIEWS_LAYOUT) flow/write_views_netlist.tcl
	mkdir -p $(VIEWS)
	LAYOUT_DB=$(VIEWS_STAGES)/6_final.odb NETLIST=$(VIEWS_NETLIST) \
	  $(LAYOUT_SCRIPT) flow/write_views_netlist.tcl > $(VIEWS)/netlist.log 2>&1 || { tail -5 $(VIEWS)/netlist.log; exit 1; }
	grep "^views netlist:" $(VIEWS)/netlist.log

# Both sets, one after the other, since they share the variant's abstract
# stage files.
views:
	for set in $(VIEW_SETS); do \
	  $(MAKE) --no-print-directory views-set VIEW_SET=$$set || exit 1; \
	done

views-set: views-netlist
	mkdir -p $(VIEWS)
	cp $(VIEWS_STAGES)/6_final.odb $(VIEWS_STAGES)/6_abstract.odb
	grep -v "^set_driving_cell" $(VIEWS_STAGES)/6_final.sdc > $(VIEWS_STAGES)/6_abstract.sdc
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEWS)/$(DESIGN_NAME)_$$corner.spef $(VIEWS_STAGES)/6_abstract.spef; \
	  PLATFORM_TCL=$(MODEL_SETTINGS_TCL) $(VIEWS_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_abstract \
	    $(VIEW_LIB_FILES) > $(VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	  cp $(VIEWS_STAGES)/$(DESIGN_NAME)_$$corner.lib $(VIEWS)/; \
	done
	$(MAKE) --no-print-directory views-test-models
	cp $(VIEWS_STAGES)/$(DESIGN_NAME).lef $(VIEWS_STAGES)/6_final.gds $(VIEWS)/
	mv $(VIEWS)/6_final.gds $(VIEWS)/final.gds

# Models of the shift and capture modes, each from its mode's constraints as
# the router writes them for the routed block, again without set_driving_cell.
TEST_MODES = shift capture

views-test-models:
	mkdir -p $(VIEWS)
	for mode in $(TEST_MODES); do \
	  STAGE=$(CURDIR)/$(VIEWS_STAGES)/6_final MODE=$$mode SDC=$(VIEWS_STAGES)/6_abstract_$$mode.sdc.full \
	    $(LAYOUT_SCRIPT) scripts/write_mode_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 || exit 1; \
	  grep -v "^set_driving_cell" $(VIEWS_STAGES)/6_abstract_$$mode.sdc.full > $(VIEWS_STAGES)/6_abstract_$$mode.sdc; \
	  ln -sf 6_final.odb $(VIEWS_STAGES)/6_abstract_$$mode.odb; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $(VIEWS)/$(DESIGN_NAME)_$$corner.spef $(VIEWS_STAGES)/6_abstract_$$mode.spef; \
	    PLATFORM_TCL=$(MODEL_SETTINGS_TCL) $(VIEWS_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_abstract_$$mode \
	      $(VIEW_LIB_FILES) > $(VIEWS)/abstract_$${mode}_$$corner.log 2>&1 || exit 1; \
	    cp $(VIEWS_STAGES)/$(DESIGN_NAME)_$$corner.lib $(VIEWS)/$(DESIGN_NAME)_$${mode}_$$corner.lib; \
	  done; \
	done

# HAND-OFF VIEW CHECKS
# Each timing model against flat timing of the routed block, in every mode at
# every corner, with the boundary conditions of scripts/views_timing.tcl: $(1)
# holds the models, $(2) takes the logs. Both sides are timed in OpenSTA, the
# sign-off's timer, rather than in the router that writes the models.
VIEW_MODES = func $(TEST_MODES)

define check_models
	@mkdir -p $(2)
	$(PYTHON) scripts/wrap_model.py $(VIEWS_NETLIST) $(DESIGN_NAME) $(2)/wrapper.v
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    model=$(1)/$(DESIGN_NAME)_$${mode}_$$corner.lib; \
	    if [ $$mode = func ]; then model=$(1)/$(DESIGN_NAME)_$$corner.lib; fi; \
	    VIEW=flat MODE=$$mode CORNER=$$corner NETLIST=$(VIEWS_NETLIST) SPEF=$(VIEWS)/$(DESIGN_NAME)_$$corner.spef \
	      $(TIMER) scripts/views_timing.tcl > $(2)/flat_$${mode}_$$corner.log 2>&1 || exit 1; \
	    VIEW=model MODE=$$mode CORNER=$$corner MODEL=$$model WRAPPER=$(2)/wrapper.v \
	      $(TIMER) scripts/views_timing.tcl > $(2)/model_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/compare_views.py $(2) $(1) $(VIEW_MODES) > $(2)/comparison.txt; status=$$?; cat $(2)/comparison.txt; exit $$status
endef

check-views-lib:
	$(call check_models,$(VIEWS),build/views-check)

# The same check on a copy of the models whose functional sb_ready setup arcs
# are 50 ps too short. It must fail.
check-views-lib-doctored:
	@mkdir -p build/views-doctored
	cp $(VIEWS)/$(DESIGN_NAME)_*.lib build/views-doctored/
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/doctor_model.py $(VIEWS)/$(DESIGN_NAME)_$$corner.lib sb_ready setup_rising -0.050 build/views-doctored/$(DESIGN_NAME)_$$corner.lib || exit 1; \
	done
	if $(MAKE) --no-print-directory check-views-doctored-run; then \
	  echo "check-views-lib-doctored: the check passed a doctored model"; exit 1; \
	else \
	  echo "check-views-lib-doctored: the check failed the doctored model, as it must"; \
	fi

# The abstract against the pin script, the die and the layers, and a diode
# area on every loaded input (ABSTRACT_DIODES = report only lists them).
ABSTRACT_DIODES ?= require
CHECK_ABSTRACT = tclsh scripts/check_abstract.tcl

check-abstract:
	$(CHECK_ABSTRACT) $(VIEWS)/$(DESIGN_NAME).lef flow/pins.tcl flow/config.mk $(VIEWS_NETLIST) $(ABSTRACT_DIODES)

# The same check on a copy with two bus bits swapped, a pin on the wrong layer
# and TopMetal2 obstructed. It must fail.
check-abstract-doctored:
	@mkdir -p build/views-doctored
	$(PYTHON) scripts/doctor_abstract.py $(VIEWS)/$(DESIGN_NAME).lef build/views-doctored/$(DESIGN_NAME).lef
	if $(CHECK_ABSTRACT) build/views-doctored/$(DESIGN_NAME).lef flow/pins.tcl flow/config.mk $(VIEWS_NETLIST) $(ABSTRACT_DIODES); then \
	  echo "check-abstract-doctored: the check passed a doctored abstract"; exit 1; \
	else \
	  echo "check-abstract-doctored: the check failed the doctored abstract, as it must"; \
	fi

# Whether the abstract carries an input's diode area: a scratch copy of the
# routed block with a diode wired beside the first gate of three inputs. Its
# abstract must give those three, and only those, a diode area.
DIODE_TRIAL = build/diode-trial
DIODE_PORTS = fft_valid sb_ready s_axi_wvalid
abstract-diode-trial:
	@mkdir -p $(DIODE_TRIAL)
	STAGE=$(CURDIR)/$(STAGES)/6_final PORTS="$(DIODE_PORTS)" ABSTRACT=$(DIODE_TRIAL)/$(DESIGN_NAME).lef \
	  $(LAYOUT_SCRIPT) scripts/diode_trial.tcl > $(DIODE_TRIAL)/trial.log 2>&1
	-$(CHECK_ABSTRACT) $(DIODE_TRIAL)/$(DESIGN_NAME).lef flow/pins.tcl flow/config.mk $(VIEWS_NETLIST) require > $(DIODE_TRIAL)/check.log
	grep ", $(words $(DIODE_PORTS)) with a diode area" $(DIODE_TRIAL)/check.log
	for port in $(DIODE_PORTS); do \
	  sed -n "/^  PIN $$port$$/,/^  END $$port$$/p" $(DIODE_TRIAL)/$(DESIGN_NAME).lef | grep "ANTENNADIFFAREA" | sed "s/^ */$$port: /" | grep . || exit 1; \
	done

.PHONY: check-views-doctored-run
check-views-doctored-run:
	$(call check_models,build/views-doctored,build/views-doctored/check)
# HAND-OFF CONSTRAINTS
# One SDC a mode, with reference pins for the port delays, and one a mode and
# corner, with numbers. None reads the project's files. Each corner's SPEF is
# the sign-off's own extraction, because the flow's SPEF leaves the slow setup
# slack 143 ps above the sign-off's.
#
# Each view set takes its SPEF and reference figures from the sign-off of that
# set, as make signoff leaves it, or else from a slack run in its place.
#
# The registers that the port delays count from are picked in OpenSTA, one
# session a mode and corner, on the sign-off's own database and extraction
# (flow/handoff_arrivals.tcl), because the sign-off picks them that way. In
# the router's timer the sign-off's procedure has a reduced form, which leaves
# the falling-edge registers out of the mean and took other registers: the
# kit set's shift constraints then lay 10.9 ps from the sign-off at the slow
# corner (release 2.1, run 28).
VIEWS_SLACK = build/signoff-$(VIEWS_CONFIG)
HANDOFF_SDC = $(VIEWS)
HANDOFF_MODES = func shift capture
HANDOFF_ARRIVALS = $(VIEWS)/arrivals

.PHONY: views-set views-netlist views-sdc check-views-sdc check-views-sdc-doctored

views-set: views-sdc

build/signoff-%/report.json: $(VIEWS_LAYOUT) $(CONSTRAINTS)
	signoff run signoff/$*.toml --only slack -j 4 --out $(@D)

views-sdc: views-netlist $(VIEWS_SLACK)/report.json flow/handoff_sdc.tcl flow/handoff_arrivals.tcl
	mkdir -p $(VIEWS)
	cp $(VIEWS_SLACK)/parasitics/slow_1p08V_125C.spef $(VIEWS)/$(DESIGN_NAME)_slow.spef
	cp $(VIEWS_SLACK)/parasitics/typ_1p20V_25C.spef $(VIEWS)/$(DESIGN_NAME)_typ.spef
	cp $(VIEWS_SLACK)/parasitics/fast_1p32V_m40C.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef
	rm -f $(VIEWS)/$(DESIGN_NAME)_*.sdc
	rm -rf $(HANDOFF_ARRIVALS)
	mkdir -p $(HANDOFF_ARRIVALS)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    MODE=$$mode CORNER=$$corner LAYOUT_DB=$(VIEWS_SLACK)/layout/final.odb SPEF=$(VIEWS)/$(DESIGN_NAME)_$$corner.spef \
	      ARRIVALS=$(HANDOFF_ARRIVALS)/$${mode}_$$corner.tsv \
	      openroad -no_splash -no_init -threads 1 -exit flow/handoff_arrivals.tcl \
	      > $(HANDOFF_ARRIVALS)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; wait
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    grep -q "^arrivals: wrote" $(HANDOFF_ARRIVALS)/$${mode}_$$corner.log || { tail -5 $(HANDOFF_ARRIVALS)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	! grep -E "STA-036[3-6]|STA-0473|ERROR|^Error|^\[ERROR" $(HANDOFF_ARRIVALS)/*.log
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode ARRIVALS_DIR=$(HANDOFF_ARRIVALS) SDC_OUT=$(VIEWS)/$(DESIGN_NAME)_$$mode.sdc \
	    $(LAYOUT_SCRIPT) flow/handoff_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 & \
	done; wait
	! grep -E "STA-036[3-6]|STA-0473|ERROR|^Error" $(VIEWS)/sdc_*.log
	for mode in $(HANDOFF_MODES); do \
	  grep "^handoff: wrote" $(VIEWS)/sdc_$$mode.log || { tail -5 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done

# Every mode and corner in a session of its own, held within 10 ps to the
# slack run at the worst slack and at the worst 100 endpoints of each side, and
# with no unconstrained endpoint. The slack run's endpoint list of each mode and
# corner (timing/MODE/CORNER/sta.tsv) is the reference, and must give the worst
# slack of its report within 1 ps.
#
# Both forms are timed in OpenSTA, the sign-off's own timer. The router's timer
# reads a reference pin of a -min output delay at its late arrival, where the
# sign-off reads the early one. It reads the numbers alike, but it times inputs
# of one gate that carry the same signal as switching together, and gives less
# reconvergence credit where launch and capture take opposite clock edges. At
# single endpoints that left hold at an SRAM address pin 15 ps and setup at the
# falling-edge registers of u_occ_dsp 37 ps below the sign-off.
TIMER = sta -no_splash -exit

check-views-sdc: scripts/check_handoff_sdc.tcl scripts/compare_handoff_slack.py
	for form in numbers reference; do \
	  for corner in $(VIEW_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	      if [ $$form = numbers ]; then sdc=$${mode}_$$corner; else sdc=$$mode; fi; \
	      MODE=$$mode CORNER=$$corner FORM=$$form NETLIST=$(VIEWS_NETLIST) SDC=$(HANDOFF_SDC)/$(DESIGN_NAME)_$$sdc.sdc \
	        SPEF=$(VIEWS)/$(DESIGN_NAME)_$$corner.spef ENDPOINTS=$(HANDOFF_SDC)/check_$${form}_$${mode}_$$corner.tsv \
	        $(TIMER) scripts/check_handoff_sdc.tcl \
	        > $(HANDOFF_SDC)/check_$${form}_$${mode}_$$corner.log 2>&1 & \
	    done; wait; \
	  done; \
	done
	! grep -E "STA-036[3-6]|STA-0473|ERROR|^Error" $(HANDOFF_SDC)/check_*.log
	@# A SPEF pin or node that the netlist lacks (STA-1647 to STA-1654 in the
	@# router's timer, Warning 1647 to 1654 in OpenSTA) drops part of a net.
	! grep -E "STA-164[7-9]|STA-165[0-4]|^Warning 164[7-9]|^Warning 165[0-4]" $(HANDOFF_SDC)/check_*.log
	$(PYTHON) scripts/compare_handoff_slack.py $(VIEWS_SLACK) $(HANDOFF_SDC)/check_*.log

# The check must catch drift: func at the slow corner loses its propagated
# clocks, sb_ready gets 100 ps more input delay in func, and shift loses the
# output delays of scan_out at every corner. The typical files must fail too.
DOCTORED = build/views-doctored

check-views-sdc-doctored:
	mkdir -p $(DOCTORED)
	cp $(VIEWS)/$(DESIGN_NAME)_*.sdc $(DOCTORED)/
	grep -v "^set_propagated_clock" $(VIEWS)/$(DESIGN_NAME)_func_slow.sdc > $(DOCTORED)/$(DESIGN_NAME)_func_slow.sdc
	sed 's/-max 3.7 \[get_ports sb_ready\]/-max 3.8 [get_ports sb_ready]/' $(VIEWS)/$(DESIGN_NAME)_func.sdc > $(DOCTORED)/$(DESIGN_NAME)_func.sdc
	for sdc in shift shift_slow shift_typ shift_fast; do \
	  grep -v "get_ports {scan_out" $(VIEWS)/$(DESIGN_NAME)_$$sdc.sdc > $(DOCTORED)/$(DESIGN_NAME)_$$sdc.sdc; \
	done
	for sdc in func_slow func shift shift_slow shift_typ shift_fast; do \
	  ! cmp -s $(VIEWS)/$(DESIGN_NAME)_$$sdc.sdc $(DOCTORED)/$(DESIGN_NAME)_$$sdc.sdc || exit 1; \
	done
	! $(MAKE) --no-print-directory check-views-sdc HANDOFF_SDC=$(DOCTORED) > $(DOCTORED)/check.txt 2>&1
	grep "^check: FAIL" $(DOCTORED)/check.txt
	grep -q "^check: FAIL numbers shift typ: [0-9]* unconstrained endpoints$$" $(DOCTORED)/check.txt
	grep -q "^check: FAIL reference shift typ: [0-9]* unconstrained endpoints$$" $(DOCTORED)/check.txt

# One port's output delay 30 ps later in func: sb_data[7], whose setup
# endpoint is among the worst 100 at the fast corner but far above the worst.
# In the typical file of func, clk_cfg also gets 20 ps more hold uncertainty,
# which moves the hold endpoints of its registers among the worst 100 at that
# corner but leaves them above the worst, which is on clk_dsp. Every session
# keeps its worst slack, so only the endpoint comparison can fail them, and it
# must fail on sb_data[7] and on func hold at the typical corner alone.
.PHONY: check-views-sdc-endpoint-doctored
check-views-sdc-endpoint-doctored:
	mkdir -p $(DOCTORED)/endpoint
	cp $(VIEWS)/$(DESIGN_NAME)_*.sdc $(DOCTORED)/endpoint/
	for sdc in func func_fast; do \
	  sed 's/^\(set_output_delay .*-max \)\([0-9.]*\) \[get_ports {sb_data\[\*\] .*$$/&\n\1[expr {\2 + 0.030}] [get_ports {sb_data[7]}]/' \
	    $(VIEWS)/$(DESIGN_NAME)_$$sdc.sdc > $(DOCTORED)/endpoint/$(DESIGN_NAME)_$$sdc.sdc; \
	  test $$(diff $(VIEWS)/$(DESIGN_NAME)_$$sdc.sdc $(DOCTORED)/endpoint/$(DESIGN_NAME)_$$sdc.sdc | grep -c '^>') -eq 1 || exit 1; \
	done
	sed 's/^set_clock_uncertainty -hold 0.05 \[all_clocks\]$$/&\nset_clock_uncertainty -hold 0.07 [get_clocks clk_cfg]/' \
	  $(VIEWS)/$(DESIGN_NAME)_func_typ.sdc > $(DOCTORED)/endpoint/$(DESIGN_NAME)_func_typ.sdc
	test $$(diff $(VIEWS)/$(DESIGN_NAME)_func_typ.sdc $(DOCTORED)/endpoint/$(DESIGN_NAME)_func_typ.sdc | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory check-views-sdc HANDOFF_SDC=$(DOCTORED)/endpoint > $(DOCTORED)/endpoint/check.txt 2>&1
	grep "^check: FAIL" $(DOCTORED)/endpoint/check.txt
	grep -q "^check: FAIL .* endpoint sb_data\[7\]: " $(DOCTORED)/endpoint/check.txt
	grep -q "^check: FAIL numbers func typ hold endpoint " $(DOCTORED)/endpoint/check.txt
	! grep "^check: FAIL" $(DOCTORED)/endpoint/check.txt | grep -v -e " endpoint sb_data\[7\]: " \
	  -e "^check: FAIL numbers func typ hold endpoint " -e "^check: FAIL numbers func typ hold: [0-9]* more endpoints$$" \
	  -e "^check: FAIL [0-9]* differences or gaps$$"

# The same check with the antenna diodes taken out of the netlist, as the
# flow's final netlist leaves them: it must fail on the SPEF's missing pins.
.PHONY: check-views-sdc-netlist-doctored
check-views-sdc-netlist-doctored:
	mkdir -p $(DOCTORED)/netlist
	cp $(VIEWS)/$(DESIGN_NAME)_*.sdc $(DOCTORED)/netlist/
	grep -v "^ *sg13g2_antennanp " $(VIEWS_NETLIST) > $(DOCTORED)/netlist/$(DESIGN_NAME).v
	! cmp -s $(VIEWS_NETLIST) $(DOCTORED)/netlist/$(DESIGN_NAME).v
	! $(MAKE) --no-print-directory check-views-sdc HANDOFF_SDC=$(DOCTORED)/netlist VIEWS_NETLIST=$(DOCTORED)/netlist/$(DESIGN_NAME).v
	grep -l -E "STA-1647|^Warning 1648" $(DOCTORED)/netlist/check_*.log

# CLK_CFG AGAINST CLK_DSP
# The skew the SoC may leave between the clk_cfg and clk_dsp pins, each way,
# at each corner, from the hand-off netlist, SPEF and functional constraints.
# The constraints budget 0.30 ns of it as inter-clock uncertainty, which the
# script takes out again, and each limit must reach 0.30 ns. Every corner is
# printed before the recipe fails.
clock-relation:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner NETLIST=$(VIEWS_NETLIST) SPEF=$(VIEWS)/$(DESIGN_NAME)_$$corner.spef SDC=$(HANDOFF_SDC)/$(DESIGN_NAME)_func_$$corner.sdc \
	    $(TIMER) scripts/clock_relation.tcl > $(HANDOFF_SDC)/relation_$$corner.log 2>&1; \
	  grep "^relation:" $(HANDOFF_SDC)/relation_$$corner.log || tail -5 $(HANDOFF_SDC)/relation_$$corner.log; \
	  grep -q "^relation: $$corner limits met$$" $(HANDOFF_SDC)/relation_$$corner.log || status=1; \
	done; exit $$status

# The same limits on the routed stage of the flow, extracted by the router, at
# both corners on the cell revision of VIEW_SET. Run it after make route.
RELATION_STAGE = $(STAGES)/5_route

clock-relation-route:
	@mkdir -p $(FLOW_BUILD)/reports
	status=0; \
	for corner in slow fast; do \
	  log=$(FLOW_BUILD)/reports/relation_$(VIEW_SET)_$$corner.log; \
	  CORNER=$$corner STAGE=$(CURDIR)/$(RELATION_STAGE) $(LAYOUT_SCRIPT) scripts/clock_relation.tcl > $$log 2>&1; \
	  grep "^relation:" $$log || tail -5 $$log; \
	  grep -q "^relation: $$corner limits met$$" $$log || status=1; \
	done; exit $$status

# The routed stage's hold cells, each under the clock pair of the worst hold
# path through it, at the fast corner. RELATION_CONSTRAINTS may name another
# copy of the functional constraints to compare with.
RELATION_CONSTRAINTS = constraints/func.sdc

clock-relation-holds:
	CORNER=fast STAGE=$(CURDIR)/$(RELATION_STAGE) SDC=$(RELATION_CONSTRAINTS) \
	  $(LAYOUT_SCRIPT) scripts/relation_hold_cells.tcl > $(FLOW_BUILD)/reports/relation_holds.log 2>&1; \
	  status=$$?; grep "^holds:" $(FLOW_BUILD)/reports/relation_holds.log || tail -5 $(FLOW_BUILD)/reports/relation_holds.log; exit $$status

# The hand-off check on two spoiled copies of the functional constraints. In
# the first the clk_cfg pin lies 0.50 ns behind clk_dsp as source latency, and
# it must fail on the lag limit alone. The second has lost the inter-clock
# uncertainty and must fail on the four budgets alone, at every corner.
RELATION_DOCTORED = $(DOCTORED)/relation

clock-relation-doctored:
	mkdir -p $(RELATION_DOCTORED)/late $(RELATION_DOCTORED)/budget
	for corner in $(VIEW_CORNERS); do \
	  sdc=$(DESIGN_NAME)_func_$$corner.sdc; \
	  sed 's/^set_propagated_clock \[all_clocks\]$$/&\nset_clock_latency -source 0.500 [get_clocks clk_cfg]/' \
	    $(VIEWS)/$$sdc > $(RELATION_DOCTORED)/late/$$sdc; \
	  test $$(diff $(VIEWS)/$$sdc $(RELATION_DOCTORED)/late/$$sdc | grep -c '^>') -eq 1 || exit 1; \
	  grep -v "^set_clock_uncertainty .* -from " $(VIEWS)/$$sdc > $(RELATION_DOCTORED)/budget/$$sdc; \
	  test $$(diff $(VIEWS)/$$sdc $(RELATION_DOCTORED)/budget/$$sdc | grep -c '^<') -eq 4 || exit 1; \
	done
	! $(MAKE) --no-print-directory clock-relation HANDOFF_SDC=$(RELATION_DOCTORED)/late > $(RELATION_DOCTORED)/late/check.txt 2>&1
	grep "^relation: FAIL" $(RELATION_DOCTORED)/late/check.txt
	grep -q "^relation: FAIL [a-z]* clk_cfg may lag " $(RELATION_DOCTORED)/late/check.txt
	! grep "^relation: FAIL" $(RELATION_DOCTORED)/late/check.txt | grep -v " clk_cfg may lag "
	! $(MAKE) --no-print-directory clock-relation HANDOFF_SDC=$(RELATION_DOCTORED)/budget > $(RELATION_DOCTORED)/budget/check.txt 2>&1
	test $$(grep -c "^relation: FAIL .* budget 0.000 ns, under " $(RELATION_DOCTORED)/budget/check.txt) -eq $$((4 * $(words $(VIEW_CORNERS))))
	! grep "^relation: FAIL" $(RELATION_DOCTORED)/budget/check.txt | grep -v " budget 0.000 ns, under "

# EVERY CHECK OF BOTH VIEW SETS
.PHONY: check-views
check-views:
	for set in $(VIEW_SETS); do \
	  for check in check-views-sdc check-views-lib check-abstract clock-relation; do \
	    echo "$$check on view set $$set"; \
	    $(MAKE) --no-print-directory $$check VIEW_SET=$$set || exit 1; \
	  done; \
	done

# SIGN-OFF

clock-check: timing-route
	$(PYTHON) scripts/check_clocks.py $(FLOW_BUILD)/reports 5_route

# Faults of the clock check. Each copies the routed reports, spoils one figure
# of one report and needs the check to fail exactly that many items: $(1) is
# the fault, $(2) the report, $(3) the edit and $(4) the failed count.
CLOCK_FAULTS = build/clock-faults

define clock_fault_edit
	rm -rf $(CLOCK_FAULTS)/$(1)
	mkdir -p $(CLOCK_FAULTS)/$(1)
	cp $(FLOW_BUILD)/reports/5_route_*.txt $(CLOCK_FAULTS)/$(1)/
	$(3) $(CLOCK_FAULTS)/$(1)/5_route_$(2).txt
	! cmp -s $(FLOW_BUILD)/reports/5_route_$(2).txt $(CLOCK_FAULTS)/$(1)/5_route_$(2).txt
	! $(PYTHON) scripts/check_clocks.py $(CLOCK_FAULTS)/$(1) 5_route > $(CLOCK_FAULTS)/$(1).txt
	grep "FAIL" $(CLOCK_FAULTS)/$(1).txt
	grep -q "^clock check: $(4) failed$$" $(CLOCK_FAULTS)/$(1).txt
endef

# clock_fault takes the sed expressions of the edit in $(3).
clock_fault = $(call clock_fault_edit,$(1),$(2),sed -E -i $(3),$(4))

late_sram = -e '/^sink: shift slow clk_dsp u_dsp_core.u_ce_ram2.u_macro\/A_CLK /s/late [0-9.]+/late 3.000/'
lost_sinks = -e '0,/^sink: func fast clk_fft /s/^(sink: func fast clk_fft \S+) late .*/\1 no arrival/' \
  -e '0,/^sink: func fast clk_cfg /s/^(sink: func fast clk_cfg \S+) late .*/\1 no pin/'
early_sink = -e '0,/^sink: capture fast clk_fft /s/^(sink: capture fast clk_fft \S+ late [0-9.]+ early )[0-9.]+/\10.100/'
late_capture_sink = -e '0,/^sink: capture slow clk_cfg /s/^(sink: capture slow clk_cfg \S+ late )[0-9.]+/\12.550/'
# One clk_fft register 0.12 ns later in func, past the domain's 0.08 ns but
# inside every other limit.
wide_fft_sink = perl -i -pe 'if (!$$done && s/^(sink: func slow clk_fft \S+ late )([0-9.]+)/$$1 . sprintf("%.3f", $$2 + 0.12)/e) { $$done = 1 }'
late_pointer_bit = -e '/^pointer: func slow write_gray 2 /s/data late [0-9.]+/data late 11.000/'
# A correlator register left out of the shift figures, with the domain's
# count lowered to match, so that only the gate's list of sinks shows it.
uncounted_gated_sink = perl -i -pe 'if (!$$done && /^sink: shift slow clk_fft u_prs_corr\./) { $$_ = ""; $$done = 1 } \
  s/^(clocks: shift\s+slow\s+clk_fft\s+registers\s+)(\d+)/$$1 . ($$2 - 1)/e'
late_enable = -e '0,/^gate: func slow clk_dsp .* level 1 /{/^gate: func slow clk_dsp .* level 1 /s/enable [-0-9.]+$$/enable -0.020/}'
late_capture_gate = -e '0,/^gate: capture slow clk_fft .* level 1 /{/^gate: capture slow clk_fft .* level 1 /s/clock late [0-9.]+/clock late 3.900/}'
short_gate_list = -e '0,/^gate: func fast clk_cfg .* level 1 /{/^gate: func fast clk_cfg .* level 1 /s/ sinks ([0-9]+) / sinks 1\1 /}'

clock-faults: timing-route
	$(call clock_fault,sram,shift_slow,$(late_sram),2)
	$(call clock_fault,missing,func_fast,$(lost_sinks),4)
	$(call clock_fault,early,capture_fast,$(early_sink),1)
	$(call clock_fault,capture,capture_slow,$(late_capture_sink),2)
	grep -q "FAIL  capture against functional, slow clk_cfg" $(CLOCK_FAULTS)/capture.txt
	$(call clock_fault,pointer,func_slow,$(late_pointer_bit),1)
	$(call clock_fault_edit,gated,shift_slow,$(uncounted_gated_sink),1)
	$(call clock_fault,enable,func_slow,$(late_enable),1)
	$(call clock_fault,gate-capture,capture_slow,$(late_capture_gate),1)
	$(call clock_fault,gate-list,func_fast,$(short_gate_list),1)
	$(call clock_fault_edit,wide-fft,func_slow,$(wide_fft_sink),1)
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
	grep -q "^clock check: 6 failed$$" $(UNCLOCKED).txt

# Feed points for the IR-drop check, from the final grid.
power-sources: gds
	$(PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.def signoff/power_sources.toml

# SIGN-OFF PASSES
# SIGNOFF_PASSES are the sign-off's passes in turn: by default the recorded
# run, which renews runs/signoff.csv, and then the release run. In each pass
# the configurations of $(1) run side by side, each on its share of the
# threads. Every pass runs; the recipe fails if any did.
SIGNOFF_PASSES ?= --record --release
SIGNOFF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

define signoff_passes
	status=0; \
	for pass in $(or $(SIGNOFF_PASSES),plain); do \
	  flag=$$pass; [ $$flag = plain ] && flag=; \
	  pids=; \
	  for config in $(1); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $$flag --out build/signoff-$$config \
	      > build/signoff-$$config.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for config in $(1); do \
	    tail -n 2 build/signoff-$$config.log; \
	    cp build/signoff-$$config.log build/signoff-$$config-$${pass#--}.log; \
	    cp build/signoff-$$config/report.json build/signoff-$$config-$${pass#--}.json || status=1; \
	  done; \
	done; \
	exit $$status
endef

# Signed off on the flow platform's cell Liberty (0.1.3) and on the kit
# folder's (0.1.4). The project's own scripts follow: scan shift through every
# chain, the four-state reset run, both clock controllers, the clock trees on
# both revisions, the clock nets across the middle SRAM row, the floorplan,
# the list of spare cells, the idle power on both revisions, the equivalence
# proof of the final netlist against the RTL, and both antenna decks.
.PHONY: signoff
signoff: gds power-sources
	status=0; \
	( $(call signoff_passes,dab_demod dab_demod_kit) ) || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory occ-sim || status=1; \
	$(MAKE) --no-print-directory occ-sim-bound || status=1; \
	$(MAKE) --no-print-directory clock-check-revisions || status=1; \
	$(MAKE) --no-print-directory clock-crossings CROSSINGS_STAGE=5_route || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(MAKE) --no-print-directory power-idle || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory -j 2 antenna-check || status=1; \
	exit $$status

# CLOCK TREES ON BOTH REVISIONS
# The routed trees timed with each revision's cell Liberty, in a session a
# mode and corner, and held to their targets.
CLOCK_REVISIONS = build/clock-revisions
CLOCK_REVISIONS_LAYOUT = $(FLOW_BUILD)/final.def
CLOCK_REVISIONS_STAGE = $(STAGES)/6_final

.PHONY: clock-reports-revisions clock-check-revisions
clock-reports-revisions: $(CLOCK_REVISIONS_LAYOUT) flow/report_clock_tree.tcl flow/parasitics.tcl
	for revision in 0.1.3 0.1.4; do \
	  mkdir -p $(CLOCK_REVISIONS)/$$revision; \
	  cells=$(CELL_LIB_DIR_0.1.3); \
	  if [ $$revision = 0.1.4 ]; then cells=$(CELL_LIB_DIR_0.1.4); fi; \
	  for mode in func shift capture; do \
	    for corner in slow fast; do \
	      STAGE=$(CURDIR)/$(CLOCK_REVISIONS_STAGE) MODE=$$mode CORNER=$$corner PARASITICS=extracted CELL_LIB_DIR=$$cells \
	        $(LAYOUT_SCRIPT) flow/report_clock_tree.tcl > $(CLOCK_REVISIONS)/$$revision/6_final_$${mode}_$${corner}.txt 2>&1 & \
	    done; \
	  done; \
	done; wait

clock-check-revisions: clock-reports-revisions
	status=0; \
	for revision in 0.1.3 0.1.4; do \
	  echo "clock check on cell Liberty $$revision"; \
	  $(PYTHON) scripts/check_clocks.py $(CLOCK_REVISIONS)/$$revision 6_final || status=1; \
	done; \
	exit $$status

# README PICTURE
.PHONY: release-picture
release-picture: $(FLOW_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=runs/routed.png PICTURE_WIDTH=700 openroad -no_splash -exit flow/picture.tcl

# ANTENNA CHECK
# The kit's deck counts a diode that only a higher metal joins, so a stricter
# copy of it, made here at run time, also runs. In the copy a diode guards
# only the layers up to the one that joins it, and an antenna ratio up to 220
# may stand against the limit of 200. Run both decks at once with make -j 2.
# KLayout exits 0 even when it cannot write its report, so each report is
# written under a new name and moved only once it exists.
ANTENNA ?= build/antenna
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds
ANTENNA_TOP ?= $(DESIGN_NAME)
ANTENNA_THREADS ?= 2
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-check antenna-samples

antenna-check: $(ANTENNA)/kit.lyrdb $(ANTENNA)/strict.lyrdb
	status=0; \
	$(PYTHON) scripts/check_antenna.py $(ANTENNA)/kit.lyrdb --top $(ANTENNA_TOP) || status=1; \
	$(PYTHON) scripts/check_antenna.py $(ANTENNA)/strict.lyrdb --top $(ANTENNA_TOP) --metal-ratio 220 || status=1; \
	exit $$status

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q "area(d) > 0.16 ? 0 : area" $@.new
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new
	mv $@.new $@

$(ANTENNA)/kit.lyrdb: $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_GDS)
$(ANTENNA)/strict.lyrdb: $(ANTENNA)/strict.drc $(ANTENNA_GDS)
$(ANTENNA)/kit.lyrdb $(ANTENNA)/strict.lyrdb:
	@mkdir -p $(@D)
	@rm -f $@
	start=$$(date +%s); \
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $@.new) \
	  -rd threads=$(ANTENNA_THREADS) > $(@:.lyrdb=.log) 2>&1 || { tail -5 $(@:.lyrdb=.log); exit 1; }; \
	echo "antenna: $(@F) took $$(( $$(date +%s) - start )) s" | tee -a $(@:.lyrdb=.log)
	mv $@.new $@

# Gates whose wires break the rule, as a bad input for the check.
antenna-samples:
	mkdir -p build/antenna-samples
	$(PYTHON) scripts/antenna_samples.py build/antenna-samples/samples.gds


# POWER BREAKDOWN
# POWER_RUN is a sign-off power folder. The timer re-runs its power script, once
# as signed off and once with clock activity alone, and the breakdown splits
# every instance's power by unit, class, clock domain and register group.
POWER_RUN ?= build/power-platform
POWER_OUT ?= build/breakdown-$(notdir $(POWER_RUN))

.PHONY: power-breakdown power-gains power-breakdown-bad power-idle-window power-idle
power-breakdown:
	mkdir -p $(POWER_OUT)
	POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_OUT) POWER_STEP=clocks \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl > $(POWER_OUT)/clocks.log 2>&1
	POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_OUT) POWER_STEP=power \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl > $(POWER_OUT)/power.log 2>&1
	grep -qx "POWER DONE" $(POWER_OUT)/power.log
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) $(POWER_OUT) $(POWER_OUT)

# Release 2.0's proposed clock gates against the goal of POWER_REVISION (platform
# or kit), with the data part of the PRS gates from the breakdowns of power-windows.
POWER_REVISION ?= platform
power-gains:
	$(PYTHON) scripts/power_gains.py $(POWER_RUN) $(POWER_OUT) --revision $(POWER_REVISION) \
	  --prs-datapath build/breakdown-power-prs_datapath_$(POWER_REVISION) \
	  --data-correlator build/breakdown-power-data_correlator_$(POWER_REVISION) > $(POWER_OUT)/gains.txt
	cat $(POWER_OUT)/gains.txt

# Passes when the breakdown refuses a copy of the run whose instance table is cut short.
power-breakdown-bad:
	rm -rf build/breakdown-bad && mkdir -p build/breakdown-bad/run/power
	cd build/breakdown-bad/run && for item in report.json activity layout; do ln -s $(abspath $(POWER_RUN))/$$item .; done
	cd build/breakdown-bad/run/power && for item in power.tcl clocks.log; do ln -s $(abspath $(POWER_RUN))/power/$$item .; done
	head -c 6000000 $(POWER_RUN)/power/instances.tsv > build/breakdown-bad/run/power/instances.tsv
	! $(PYTHON) scripts/power_breakdown.py build/breakdown-bad/run $(POWER_OUT) build/breakdown-bad/out > build/breakdown-bad/log 2>&1
	cat build/breakdown-bad/log

# IDLE POWER
# The regs run checks the registers with the clocks running and no symbols, then
# sends symbols. A monitor beside the bench finds the stretch from the release of
# the resets to the first FFT bin, and the idle sign-off restricts its power to it.
IDLE_BUILD = build/idle

power-idle-window: $(TESTS_BUILD)/bench.f tests/idle_window.sv
	mkdir -p $(IDLE_BUILD)
	(cat $(TESTS_BUILD)/bench.f; echo tests/idle_window.sv) > $(IDLE_BUILD)/idle.f
	$(call four_state_run_tops,dab_demod_tb idle_window,$(IDLE_BUILD)/idle.f,1) +test=regs > $(IDLE_BUILD)/window.log 2>&1
	awk '$$1 == "IDLE_WINDOW" { found = 1; \
	  print "# Generated by make power-idle-window from tests/idle_window.sv: the regs run from the"; \
	  print "# release of the resets to the first FFT bin. Do not edit."; \
	  print "[power]"; print "workload = \"test=regs\""; print "from_ns = " $$5; print "to_ns = " $$7 } \
	  END { exit !found }' $(IDLE_BUILD)/window.log > signoff/idle_workload.toml

power-idle: power-idle-window
	signoff run signoff/dab_demod_idle.toml --only power -j $(THREADS) --out build/power-idle-platform
	signoff run signoff/dab_demod_kit_idle.toml --only power -j $(THREADS) --out build/power-idle-kit

# PRS WINDOWS OF THE WORKLOAD
# Power while the PRS passes the datapath, and while the correlator has no PRS,
# for the data part of release 2.0's PRS gates. The configurations are written
# into the build folder from the monitor's times.
WINDOWS_BUILD = build/windows
WINDOW_CONFIGS = $(foreach revision,platform kit,$(foreach window,prs_datapath data_correlator,$(WINDOWS_BUILD)/$(window)_$(revision).toml))

.PHONY: power-windows
$(WINDOW_CONFIGS) &: $(TESTS_BUILD)/bench.f tests/prs_windows.sv
	mkdir -p $(WINDOWS_BUILD)
	(cat $(TESTS_BUILD)/bench.f; echo tests/prs_windows.sv) > $(WINDOWS_BUILD)/prs.f
	$(call four_state_run_tops,dab_demod_tb prs_windows,$(WINDOWS_BUILD)/prs.f,1) +test=workload > $(WINDOWS_BUILD)/prs.log 2>&1
	for revision in platform kit; do \
	  awk -v revision=$$revision -v folder=$(WINDOWS_BUILD) '$$1 == "PRS_WINDOWS" { found = 1; \
	    head = "include = [\"signoff/dab_demod.limits.toml\", \"signoff/power_sources.toml\", \"signoff/dab_demod.block.toml\", \"signoff/" revision "_views.toml\"]"; \
	    file = folder "/prs_datapath_" revision ".toml"; \
	    print head > file; print "design = \"design.json\"" > file; print "[power]" > file; print "workload = \"test=workload\"" > file; print "from_ns = " $$6 > file; print "to_ns = " $$7 > file; \
	    file = folder "/data_correlator_" revision ".toml"; \
	    print head > file; print "design = \"design.json\"" > file; print "[power]" > file; print "workload = \"test=workload\"" > file; print "from_ns = " $$4 > file; print "to_ns = " $$9 > file } \
	    END { exit !found }' $(WINDOWS_BUILD)/prs.log || exit 1; \
	done

power-windows: $(WINDOW_CONFIGS)
	for config in $(basename $(notdir $(WINDOW_CONFIGS))); do \
	  signoff run $(WINDOWS_BUILD)/$$config.toml --only power -j 1 --out build/power-$$config > build/power-$$config.log 2>&1 & \
	done; wait
	for config in $(basename $(notdir $(WINDOW_CONFIGS))); do \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN=build/power-$$config || exit 1; \
	done

# AREA REPORT
# Standard-cell area and instance count by unit and by origin, of the
# floorplan's DEF (the figure that the outline is derived from, spares
# excluded) and, where the build holds one, of the routed layout's.
AREA_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
AREA_LEFS = $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
AREA_OUT ?= build/area
AREA_STAGES ?= build/flow/results/ihp-sg13g2/$(DESIGN_NAME)/base

.PHONY: area-report area-report-bad
area-report:
	$(PYTHON) scripts/area_report.py $(AREA_STAGES)/2_floorplan.def $(AREA_OUT)/floorplan \
	  --liberty $(AREA_LIBERTY) --lef $(AREA_LEFS) --label "floorplan $(AREA_STAGES)"
	if [ -f $(AREA_STAGES)/6_final.def ]; then \
	  $(PYTHON) scripts/area_report.py $(AREA_STAGES)/6_final.def $(AREA_OUT)/final \
	    --liberty $(AREA_LIBERTY) --lef $(AREA_LEFS) --label "routed $(AREA_STAGES)"; fi

# The report must fail on a DEF that names a cell without an area, on one cut
# off inside its nets, and on a missing Liberty.
area-report-bad:
	mkdir -p build/area-bad
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nand2_77 /' $(AREA_STAGES)/2_floorplan.def > build/area-bad/unknown.def
	! $(PYTHON) scripts/area_report.py build/area-bad/unknown.def build/area-bad/out1 --liberty $(AREA_LIBERTY) --lef $(AREA_LEFS) 2> build/area-bad/unknown.log
	grep -q "cells without an area: sg13g2_nand2_77" build/area-bad/unknown.log
	sed '/^END NETS/,$$d' $(AREA_STAGES)/2_floorplan.def > build/area-bad/cut.def
	! $(PYTHON) scripts/area_report.py build/area-bad/cut.def build/area-bad/out2 --liberty $(AREA_LIBERTY) --lef $(AREA_LEFS) 2> build/area-bad/cut.log
	grep -q "NETS section not closed" build/area-bad/cut.log
	! $(PYTHON) scripts/area_report.py $(AREA_STAGES)/2_floorplan.def build/area-bad/out3 --liberty build/area-bad/none.lib --lef $(AREA_LEFS) 2> build/area-bad/lib.log
	grep -q "missing file" build/area-bad/lib.log
	@echo "area report: all three bad inputs failed, as they must"

# HOLD CELLS
# The hold cells of a routed layout by the stage that added them, the pin they
# delay and its domain, and by the hold slack that each endpoint would keep
# without them at the fast corner, in func and shift. The global-route DEF is
# written from its database when the build has none (HOLD_GRT_DEF).
HOLD_STAGES ?= $(STAGES)
HOLD_OUT ?= build/hold-cells
HOLD_GRT_DEF ?= $(HOLD_OUT)/5_1_grt.def
HOLD_CELLS = $(PYTHON) scripts/hold_cells.py $(HOLD_STAGES)/5_route.def --cts-def $(HOLD_STAGES)/4_cts.def \
  --grt-def $(HOLD_GRT_DEF) --liberty $(AREA_LIBERTY) --lef $(AREA_LEFS) --label "$(HOLD_STAGES)"

.PHONY: hold-cells hold-cells-bad
hold-cells:
	mkdir -p $(HOLD_OUT)
	if [ ! -f $(HOLD_GRT_DEF) ]; then \
	  echo "read_db $(HOLD_STAGES)/5_1_grt.odb; write_def $(HOLD_GRT_DEF)" > $(HOLD_OUT)/write_grt.tcl; \
	  $(LAYOUT_SCRIPT) $(HOLD_OUT)/write_grt.tcl > $(HOLD_OUT)/write_grt.log 2>&1 || { tail -5 $(HOLD_OUT)/write_grt.log; exit 1; }; fi
	$(HOLD_CELLS) --endpoints $(HOLD_OUT)/endpoints.txt > /dev/null
	for mode in func shift; do \
	  LAYOUT_DEF=$(HOLD_STAGES)/5_route.def LAYOUT_SPEF=$(HOLD_STAGES)/5_2_route_extracted.spef MODE=$$mode \
	    CELL_LIB_DIR=$(FAST_CELL_LIB_DIR) ENDPOINTS=$(HOLD_OUT)/endpoints.txt \
	    openroad -no_splash -exit scripts/hold_slack.tcl > $(HOLD_OUT)/slack_$$mode.log 2>&1 || { tail -5 $(HOLD_OUT)/slack_$$mode.log; exit 1; }; \
	done
	$(HOLD_CELLS) --slack $(HOLD_OUT)/slack_func.log $(HOLD_OUT)/slack_shift.log | tee $(HOLD_OUT)/hold_cells.txt

# The table must fail on a missing DEF and on a slack log that has lost an
# endpoint.
hold-cells-bad: hold-cells
	! $(PYTHON) scripts/hold_cells.py $(HOLD_OUT)/none.def --cts-def $(HOLD_STAGES)/4_cts.def \
	  --grt-def $(HOLD_GRT_DEF) --liberty $(AREA_LIBERTY) --lef $(AREA_LEFS) 2> $(HOLD_OUT)/bad_missing.log
	grep -q "missing file" $(HOLD_OUT)/bad_missing.log
	sed '0,/^slack: /{/^slack: /d}' $(HOLD_OUT)/slack_shift.log > $(HOLD_OUT)/bad_shift.log
	! $(HOLD_CELLS) --slack $(HOLD_OUT)/slack_func.log $(HOLD_OUT)/bad_shift.log > /dev/null 2> $(HOLD_OUT)/bad_lost.log
	grep -q "endpoints not timed" $(HOLD_OUT)/bad_lost.log
	@echo "hold cells: both bad inputs failed, as they must"

# OUTLINE
# Die, core and middle row from the standard-cell area at the floorplan
# (spares excluded, from the area report) with release 3.0's 97 spare modules
# (28,336 um2) and the macros at 53% (scripts/outline.py). The result is
# committed as flow/outline.mk and read by the flow's configuration.
OUTLINE_SPARE_AREA = 28336
OUTLINE_SOURCE ?= the floorplan of this build

.PHONY: outline outline-fault
outline:
	$(MAKE) --no-print-directory area-report AREA_OUT=build/area-outline > /dev/null
	$(PYTHON) scripts/outline.py --cells $$(awk '/^spares excluded:/ {print $$5}' build/area-outline/floorplan/area.txt) \
	  --spares $(OUTLINE_SPARE_AREA) --wide-lef $(word 1,$(AREA_LEFS)) --narrow-lef $(word 2,$(AREA_LEFS)) \
	  --source "$(OUTLINE_SOURCE)" --out flow/outline.mk

# The floorplan check must fail on a floorplan whose die is not the one that
# flow/outline.mk derives.
outline-fault: $(STAGES)/2_floorplan.def $(STAGES)/3_place.def
	mkdir -p build/outline-fault
	sed 's/^export DIE_AREA = 0 0 \([0-9.]*\) /export DIE_AREA = 0 0 1\1 /' flow/outline.mk > build/outline-fault/outline.mk
	! cmp -s flow/outline.mk build/outline-fault/outline.mk
	! STAGE=floorplan OUTLINE_MK=build/outline-fault/outline.mk LAYOUT_DEF=$< SPARES_DEF=$(word 2,$^) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > build/outline-fault/check.log 2>&1
	grep -q "FAIL.*die .* as flow/outline.mk derives" build/outline-fault/check.log
	@echo "outline: the floorplan check failed the doctored outline, as it must"

# RELEASE CHANGES
# Die, core, ports and macros of a routed layout (NEW_DEF) against an earlier
# release's (OLD_DEF), as tables for the integration notes and a per-port list
# for the SoC team. The script fails on a change of port order, edge or layer
# and on a port or macro that only one of the layouts holds.
RELEASE_OUT ?= build/release-changes
RELEASE_BAD = build/release-changes-bad
NEW_DEF ?= $(FLOW_BUILD)/final.def
OLD_LABEL ?= $(OLD_DEF)
NEW_LABEL ?= $(NEW_DEF)
RELEASE_CHANGES = $(PYTHON) scripts/release_changes.py $(addprefix --lef ,$(AREA_LEFS))

.PHONY: release-changes release-changes-bad
release-changes:
	$(if $(OLD_DEF),,$(error OLD_DEF is not set, give it the earlier release's final DEF))
	mkdir -p $(RELEASE_OUT)
	rm -f $(RELEASE_OUT)/changes.rst $(RELEASE_OUT)/ports.csv
	$(RELEASE_CHANGES) $(OLD_DEF) $(NEW_DEF) --old-label "$(OLD_LABEL)" --new-label "$(NEW_LABEL)" \
	  --out $(RELEASE_OUT)/changes.rst --csv $(RELEASE_OUT)/ports.csv
	cat $(RELEASE_OUT)/changes.rst

# NEW_DEF against itself must pass, and against each doctored copy of it must
# fail: two ports swapped, a port deleted, a macro deleted, a port moved to
# Metal3, a port without placement, a port moved to the west edge, a line that
# does not parse and a file cut off in its nets. The copies are removed after
# the checks.
release-changes-bad:
	mkdir -p $(RELEASE_BAD)
	! $(MAKE) --no-print-directory release-changes OLD_DEF= RELEASE_OUT=$(RELEASE_BAD) 2> $(RELEASE_BAD)/unset.log
	grep -q "OLD_DEF is not set" $(RELEASE_BAD)/unset.log
	$(RELEASE_CHANGES) $(NEW_DEF) $(NEW_DEF) --out $(RELEASE_BAD)/same.rst

	sed -e 's/^\( *- \)s_axi_awvalid + NET s_axi_awvalid /\1SWAP + NET SWAP /' \
	  -e 's/^\( *- \)s_axi_awready + NET s_axi_awready /\1s_axi_awvalid + NET s_axi_awvalid /' \
	  -e 's/^\( *- \)SWAP + NET SWAP /\1s_axi_awready + NET s_axi_awready /' $(NEW_DEF) > $(RELEASE_BAD)/swapped.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/swapped.def 2> $(RELEASE_BAD)/swapped.log
	grep -q "port order differs on the south edge at place [0-9]*: s_axi_awvalid in the old layout, s_axi_awready in the new" $(RELEASE_BAD)/swapped.log

	awk '/^PINS [0-9]+ ;/ { $$2 = $$2 - 1 } /^ *- scan_en \+ NET/ { skip = 1 } !skip { print } skip && /;$$/ { skip = 0 }' \
	  $(NEW_DEF) > $(RELEASE_BAD)/port.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/port.def 2> $(RELEASE_BAD)/port.log
	grep -q "ports only in the old layout: scan_en$$" $(RELEASE_BAD)/port.log

	awk '/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } !/^ *- u_out_stage\.u_sb_ram1\.u_macro RM_/' $(NEW_DEF) > $(RELEASE_BAD)/macro.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/macro.def 2> $(RELEASE_BAD)/macro.log
	grep -q "macros only in the old layout: u_out_stage.u_sb_ram1.u_macro$$" $(RELEASE_BAD)/macro.log

	awk '/^ *- test_mode \+ NET/ { pin = 1 } pin && /LAYER Metal2/ { sub(/Metal2/, "Metal3"); pin = 0 } { print }' \
	  $(NEW_DEF) > $(RELEASE_BAD)/layer.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/layer.def 2> $(RELEASE_BAD)/layer.log
	grep -q "port test_mode moves from Metal2 to Metal3" $(RELEASE_BAD)/layer.log

	awk '/^ *- scan_en \+ NET/ { pin = 1 } pin && /FIXED/ { $$0 = "        ;"; pin = 0 } { print }' \
	  $(NEW_DEF) > $(RELEASE_BAD)/unplaced.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/unplaced.def 2> $(RELEASE_BAD)/unplaced.log
	grep -q "port scan_en has no placement" $(RELEASE_BAD)/unplaced.log

	awk '/^ *- clk_dsp \+ NET/ { pin = 1 } pin && /FIXED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 100 500000 )"); pin = 0 } { print }' \
	  $(NEW_DEF) > $(RELEASE_BAD)/edge.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/edge.def 2> $(RELEASE_BAD)/edge.log
	grep -q "port clk_dsp moves from the south edge to the west edge" $(RELEASE_BAD)/edge.log

	sed '0,/^\( *+ FIXED ( [0-9]* [0-9]* )\) N ;$$/s//\1 NORTH ;/' $(NEW_DEF) > $(RELEASE_BAD)/unparsed.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/unparsed.def 2> $(RELEASE_BAD)/unparsed.log
	grep -q "unparsed PINS statement" $(RELEASE_BAD)/unparsed.log

	sed '/^END NETS/,$$d' $(NEW_DEF) > $(RELEASE_BAD)/cut.def
	! $(RELEASE_CHANGES) $(NEW_DEF) $(RELEASE_BAD)/cut.def 2> $(RELEASE_BAD)/cut.log
	grep -q "section NETS not closed" $(RELEASE_BAD)/cut.log

	rm -f $(RELEASE_BAD)/*.def
	@echo "release changes: all nine bad inputs failed, as they must"
