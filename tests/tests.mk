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
# $(call design_files,DESIGN_JSON) lists the RTL that a design file names
design_files = $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
DESIGN_FILES = $(call design_files,design.json)
OCC_FILES = rtl/clock_mux.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/occ.sv tests/occ_tb.sv

.PHONY: model-test cases occ-sim occ-sim-bound occ-sim-early occ-sim-faults reset-sim bench-taps bench-faults scan-sim scan-sim-fault correlator-gate correlator-gate-faults gate-probe

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

$(TESTS_BUILD):
	mkdir -p $@

reset-sim: | $(TESTS_BUILD)
	printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES) $(DESIGN_FILES) tests/reset_x_tb.sv > $(TESTS_BUILD)/reset.f
	$(call four_state_run,reset_x_tb,$(TESTS_BUILD)/reset.f,1) $(RESET_ARGS)

# CLOCK CONTROLLERS

OCC_BUILD = $(TESTS_BUILD)/occ

$(OCC_BUILD):
	mkdir -p $@

# The clk_cfg capture edge must trail every at-speed pulse by the bound that
# the capture constraints put on the crossings.
OCC_CROSSING_BOUND = $(shell sed -n 's/^set crossing_bound //p' constraints/crossings.sdc)
OCC_COMMON_ARGS = +crossing_bound=$(OCC_CROSSING_BOUND)

# $(call occ_run,NAME,ARGS) writes $(OCC_BUILD)/NAME.log
define occ_run
	test -n "$(OCC_CROSSING_BOUND)"
	printf '%s\n' $(KIT_CELLS) $(OCC_FILES) > $(OCC_BUILD)/$(1).f
	$(call four_state_run,occ_tb,$(OCC_BUILD)/$(1).f,1) $(2) $(OCC_COMMON_ARGS) > $(OCC_BUILD)/$(1).log 2>&1 || \
	  (grep "ERROR\|^occ_tb:" $(OCC_BUILD)/$(1).log | tail -20; exit 1)
	grep "^pattern \|^occ_tb:" $(OCC_BUILD)/$(1).log
	grep -x "OCC PASS" $(OCC_BUILD)/$(1).log
endef

occ-sim: | $(OCC_BUILD)
	$(call occ_run,occ,$(OCC_ARGS))

# scan_en reaches each synchronizer as late as its bound allows, less the
# tester's budget on scan_en. The registers' scan_clk arrival, which the
# bound also counts, is left out, so the delay is an upper bound.
OCC_SCAN_EN_BUDGET = $(shell sed -n 's/^ *set_input_delay .* -max \([0-9.]*\) $$scan_enable$$/\1/p' constraints/interfaces.sdc)
OCC_FFT_BOUND = $(shell sed -n 's/^ *set fft_controller_bound //p' constraints/crossings.sdc)
occ_delay = $(shell awk 'BEGIN { printf "%.3f", $(1) - $(OCC_SCAN_EN_BUDGET) }')

occ-sim-bound: | $(OCC_BUILD)
	test -n "$(OCC_SCAN_EN_BUDGET)" -a -n "$(OCC_CROSSING_BOUND)" -a -n "$(OCC_FFT_BOUND)"
	$(call occ_run,bound,+dsp_scan_en_delay=$(call occ_delay,$(OCC_CROSSING_BOUND)) +fft_scan_en_delay=$(call occ_delay,$(OCC_FFT_BOUND)))

# BAD INPUTS
# Each run breaks the capture protocol, test_mode or clk_dsp on purpose. It
# passes when the bench fails with every message of OCC_EXPECT (split at |)
# and, where OCC_ALLOW is set, with no error outside that pattern. The glitch
# and drop times lie in the first pattern, in low phases of clk_dsp.
OCC_FAULTS = early earlier capture-order capture-margin no-capture-pulse no-bound glitch capture-glitch unknown shift-drop capture-drop sparse

OCC_ARGS_early = +edge_gap=30
OCC_EXPECT_early = clk_fft lost the first shift pulse
OCC_ALLOW_early = ERROR clk_fft lost the first shift pulse

OCC_ARGS_earlier = +edge_gap=20 +capture_edge=20
OCC_EXPECT_earlier = clk_dsp passed the scan_clk pulse|clk_fft passed the scan_clk pulse|gave 3 pulses|clk_dsp lost the first shift pulse
OCC_ALLOW_earlier = passed the scan_clk pulse|gave 3 pulses|lost the first shift pulse|leads the clk_cfg capture edge

# The clk_cfg capture edge on the first allowed scan_clk edge, 40 ns after
# scan_en falls, comes before some pulses of both roots. At 65 ns it follows
# them all but trails the late clk_fft pulses by less than the bound.
OCC_ARGS_capture-order = +capture_edge=40
OCC_EXPECT_capture-order = clk_dsp capture pulse at .* by -|clk_fft capture pulse at .* by -
OCC_ALLOW_capture-order = leads the clk_cfg capture edge

OCC_ARGS_capture-margin = +capture_edge=65
OCC_EXPECT_capture-margin = clk_fft capture pulse at .* by [0-9]
OCC_ALLOW_capture-margin = clk_fft capture pulse at .* leads the clk_cfg capture edge at .* by [0-9.]+ ns

OCC_ARGS_no-capture-pulse = +no_capture_pulse
OCC_EXPECT_no-capture-pulse = clk_dsp saw 0 scan_clk edges|clk_fft saw 0 scan_clk edges
OCC_ALLOW_no-capture-pulse = saw 0 scan_clk edges in the capture window

OCC_ARGS_no-bound = +crossing_bound=0
OCC_EXPECT_no-bound = has no crossing bound

OCC_ARGS_glitch = +dsp_glitch=250.3
OCC_EXPECT_glitch = clk_dsp high phase of 0.500 ns|clk_dsp low phase of 0.300 ns
OCC_ALLOW_glitch = clk_dsp (high|low) phase of [0-9.]+ ns is narrower than half a period

OCC_ARGS_capture-glitch = +dsp_glitch=743.0
OCC_EXPECT_capture-glitch = capture pulse at 743.000 ns is 0.500 ns high|capture pulses 5.500 ns apart
OCC_ALLOW_capture-glitch = clk_dsp (capture pulse|(high|low) phase)

OCC_ARGS_unknown = +functional_test_mode=x
OCC_EXPECT_unknown = clk_dsp clock output is x|clk_fft clock output is x|gave too few pulses in functional mode
OCC_ALLOW_unknown = clock output is x|too few pulses in functional mode

OCC_ARGS_shift-drop = +test_mode_drop=858.5 +test_mode_restore=900.6
OCC_EXPECT_shift-drop = in shift without a scan_clk edge|shift pulse at .* ns high|lost the shift pulse

OCC_ARGS_capture-drop = +test_mode_drop=697.0 +test_mode_restore=760.3
OCC_EXPECT_capture-drop = rose at 697.000 ns in capture on neither clock

OCC_ARGS_sparse = +phases=8
OCC_EXPECT_sparse = clk_dsp sweep covered 8 of 16|clk_fft sweep covered 8 of 16
OCC_ALLOW_sparse = sweep covered 8 of 16 phase bins

occ-sim-early: occ-fault-early

occ-sim-faults: $(addprefix occ-fault-,$(OCC_FAULTS))

occ-fault-%: | $(OCC_BUILD)
	test -n "$(OCC_CROSSING_BOUND)"
	printf '%s\n' $(KIT_CELLS) $(OCC_FILES) > $(OCC_BUILD)/$*.f
	! $(call four_state_run,occ_tb,$(OCC_BUILD)/$*.f,1) $(OCC_ARGS_$*) $(OCC_COMMON_ARGS) > $(OCC_BUILD)/$*.log 2>&1
	grep -x "OCC FAIL" $(OCC_BUILD)/$*.log
	echo '$(OCC_EXPECT_$*)' | tr '|' '\n' | while read -r text; do grep -m 1 -- "$$text" $(OCC_BUILD)/$*.log || exit 1; done
	test -z '$(OCC_ALLOW_$*)' || ! grep ERROR $(OCC_BUILD)/$*.log | grep -v " errors$$" | grep -Ev -- '$(OCC_ALLOW_$*)'

# CORRELATOR GATE
# The workload run with a monitor that holds the correlator's gated clock still
# while the correlator has no work (tests/correlator_gate.sv). The sign-off's
# mutants that hold the gate open change no output of the bench. The design's
# own assertion idle_clock_still in prs_corr catches them in every bench run,
# and this monitor checks the same from outside: correlator-gate-faults holds
# each of those two enable terms at 1 in a copy of rtl/prs_corr.sv, and each
# run must fail both.
GATE_BUILD = $(TESTS_BUILD)/gate
GATE_FAULTS = finished reset
GATE_EDIT_finished = s/|| finished ||/|| 1'b1 ||/
GATE_EDIT_reset = s/assign gate_enable = !reset_n ||/assign gate_enable = 1'b1 ||/

correlator-gate: $(TESTS_BUILD)/bench.f
	mkdir -p $(GATE_BUILD)
	(cat $(TESTS_BUILD)/bench.f; echo tests/correlator_gate.sv) > $(GATE_BUILD)/gate.f
	$(call four_state_run_tops,dab_demod_tb correlator_gate,$(GATE_BUILD)/gate.f,1) +test=workload > $(GATE_BUILD)/gate.log 2>&1 \
	  || { tail -5 $(GATE_BUILD)/gate.log; exit 1; }
	grep "^CORRELATOR GATE PASS" $(GATE_BUILD)/gate.log
	grep -qx 'BENCH PASS' $(GATE_BUILD)/gate.log

correlator-gate-faults: $(addprefix correlator-gate-fault-,$(GATE_FAULTS))

correlator-gate-fault-%: $(TESTS_BUILD)/bench.f
	mkdir -p $(GATE_BUILD)/$*
	sed "$(GATE_EDIT_$*)" rtl/prs_corr.sv > $(GATE_BUILD)/$*/prs_corr.sv
	! cmp -s rtl/prs_corr.sv $(GATE_BUILD)/$*/prs_corr.sv
	(sed 's|^rtl/prs_corr.sv$$|$(GATE_BUILD)/$*/prs_corr.sv|' $(TESTS_BUILD)/bench.f; echo tests/correlator_gate.sv) > $(GATE_BUILD)/$*/gate.f
	grep -qx '$(GATE_BUILD)/$*/prs_corr.sv' $(GATE_BUILD)/$*/gate.f
	! $(call four_state_run_tops,dab_demod_tb correlator_gate,$(GATE_BUILD)/$*/gate.f,1) +test=workload > $(GATE_BUILD)/$*/gate.log 2>&1
	grep -m 1 "correlator_gate: the gated clock rose at" $(GATE_BUILD)/$*/gate.log
	grep -m 1 "correlator_gate: [0-9]* rising edges of the gated clock with the correlator idle" $(GATE_BUILD)/$*/gate.log
	grep -m 1 "u_prs_corr\.idle_clock_still" $(GATE_BUILD)/$*/gate.log

# GATE PROBE
# Holds the enable of one clock gate at a time at 1 (tests/held_gate.sv) and runs every bench run
# on the RTL, until one fails. A gate for which every run passes hides an enable held open, and
# needs a check of its gated clock. u_cfg_gate, the root gate of clk_cfg, is tied open.
PROBE_BUILD = $(TESTS_BUILD)/probe
PROBE_GATES = 57
PROBE_EXEMPT = dab_demod_tb.dut.u_cfg_gate
PROBE_JOBS ?= 2

gate-probe: $(TESTS_BUILD)/bench.f
	mkdir -p $(PROBE_BUILD)
	sed 's|^rtl/clock_gate.sv$$|tests/held_gate.sv|' $< > $(PROBE_BUILD)/probe.f
	grep -qx tests/held_gate.sv $(PROBE_BUILD)/probe.f
	$(PYTHON) tests/gate_probe.py --sim '$(call four_state_run,dab_demod_tb,$(PROBE_BUILD)/probe.f,1) $(call four_state_threads,1) $(call four_state_build_threads,1)' \
	    --out $(PROBE_BUILD) --jobs $(PROBE_JOBS) --gates $(PROBE_GATES) --exempt $(PROBE_EXEMPT) $(PROBE_ARGS)

# TESTBENCH AT THE OTHER TAP COUNTS

BENCH_TAPS = 5 7
CUT_SLOTS = 699 700
CUT_OFFSETS = 0 -4 4
CUT_RUNS = $(foreach slot,$(CUT_SLOTS),$(foreach shift,$(CUT_OFFSETS),cut$(slot)_$(shift)))
TAPS_RUNS = frame0 frame-4 frame4 workload weak reset_dsp_prs $(CUT_RUNS)
TAPS_ARGS_frame0 = +test=frame +offset=0
TAPS_ARGS_frame-4 = +test=frame +offset=-4
TAPS_ARGS_frame4 = +test=frame +offset=4
TAPS_ARGS_workload = +test=workload
TAPS_ARGS_weak = +test=weak
TAPS_ARGS_reset_dsp_prs = +test=reset_dsp_prs
$(foreach slot,$(CUT_SLOTS),$(foreach shift,$(CUT_OFFSETS),$(eval TAPS_ARGS_cut$(slot)_$(shift) = +test=cut_symbol +slot=$(slot) +offset=$(shift))))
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

# PHASE REFERENCE
# dsp_core alone, fed PRSs that lost a bin, their last slots or their start (tests/reference_tb.sv).
# The fault keeps the reference through a PRS start, so the data symbol after a PRS that lost a
# bin is delivered, which the sign-off's bench runs never show.
REFERENCE_BUILD = $(TESTS_BUILD)/reference
REFERENCE_FAULT_EDIT = /if (enter \&\& held_start \&\& held_prs) begin/{n;s/referenced <= 1'b0;/referenced <= referenced;/}

# $(call reference_list,FOLDER,DSP_CORE) lists the RTL with that copy of dsp_core
define reference_list
	mkdir -p $(1)
	printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES) $(patsubst rtl/dsp_core.sv,$(2),$(DESIGN_FILES)) tests/reference_tb.sv > $(1)/reference.f
	grep -qx '$(2)' $(1)/reference.f
endef

reference_run = $(call four_state_run,reference_tb,$(1)/reference.f,1) > $(1)/reference.log 2>&1

reference-sim: tests/reference_tb.sv $(DESIGN_FILES)
	$(call reference_list,$(REFERENCE_BUILD),rtl/dsp_core.sv)
	$(call reference_run,$(REFERENCE_BUILD)) || { tail -5 $(REFERENCE_BUILD)/reference.log; exit 1; }
	grep "^reference_tb:" $(REFERENCE_BUILD)/reference.log
	! grep -q ERROR $(REFERENCE_BUILD)/reference.log
	grep -qx 'REFERENCE PASS' $(REFERENCE_BUILD)/reference.log

reference-sim-fault: tests/reference_tb.sv $(DESIGN_FILES)
	mkdir -p $(REFERENCE_BUILD)/fault
	sed "$(REFERENCE_FAULT_EDIT)" rtl/dsp_core.sv > $(REFERENCE_BUILD)/fault/dsp_core.sv
	! cmp -s rtl/dsp_core.sv $(REFERENCE_BUILD)/fault/dsp_core.sv
	$(call reference_list,$(REFERENCE_BUILD)/fault,$(REFERENCE_BUILD)/fault/dsp_core.sv)
	! $(call reference_run,$(REFERENCE_BUILD)/fault)
	grep -m 2 "ERROR.*after a PRS that lost" $(REFERENCE_BUILD)/fault/reference.log
	grep -qx 'REFERENCE FAIL' $(REFERENCE_BUILD)/fault/reference.log

# SCAN SHIFT

# The netlist comes from the latest routed layout, else from the placed one.
SCAN_BUILD = build/scan
SCAN_LAYOUT ?= $(firstword $(wildcard $(STAGES)/6_final.odb $(STAGES)/5_route.odb) $(STAGES)/3_place.odb)
SCAN_THREADS = 4
SCAN_FAULT = 3 400

# $(call scan_netlist,FOLDER,FAULT)
define scan_netlist
	mkdir -p $(1)
	LAYOUT_DB=$(abspath $(SCAN_LAYOUT)) NETLIST=$(abspath $(1))/netlist.v SCAN_CHAINS=$(abspath $(1))/chains.txt \
	  SCAN_FAULT="$(2)" $(LAYOUT_SCRIPT) flow/write_scan_netlist.tcl > $(1)/netlist.log 2>&1 || (tail -20 $(1)/netlist.log; exit 1)
	grep "^scan:" $(1)/netlist.log
endef

# $(call scan_files,FOLDER)
scan_files = printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES) $(1)/netlist.v tests/scan_shift_tb.sv > $(1)/shift.f

# $(call scan_shift,FOLDER) runs that folder's netlist against the chains of the intact layout.
scan_shift = $(call four_state_run,scan_shift_tb,$(1)/shift.f,1) $(call four_state_threads,$(SCAN_THREADS)) \
  +chains=$(SCAN_BUILD)/chains.txt > $(1)/shift.log 2>&1

$(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/chains.txt &: $(SCAN_LAYOUT) flow/write_scan_netlist.tcl flow/clock_domains.tcl
	$(call scan_netlist,$(SCAN_BUILD),)

scan-sim: $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/chains.txt tests/scan_shift_tb.sv
	$(call scan_files,$(SCAN_BUILD))
	$(call scan_shift,$(SCAN_BUILD)) || (tail -20 $(SCAN_BUILD)/shift.log; exit 1)
	grep "^chain \|^scan_shift_tb:" $(SCAN_BUILD)/shift.log
	grep -qx "SCAN PASS" $(SCAN_BUILD)/shift.log

# FAULT
# One register of chain 3 takes its scan data from the net before the
# register ahead of it, which shortens that chain by one. Exactly that chain
# must fail.
$(SCAN_BUILD)/fault/netlist.v: $(SCAN_LAYOUT) flow/write_scan_netlist.tcl flow/clock_domains.tcl
	$(call scan_netlist,$(SCAN_BUILD)/fault,$(SCAN_FAULT))

scan-sim-fault: $(SCAN_BUILD)/chains.txt $(SCAN_BUILD)/fault/netlist.v tests/scan_shift_tb.sv
	$(call scan_files,$(SCAN_BUILD)/fault)
	! $(call scan_shift,$(SCAN_BUILD)/fault)
	grep "^chain \|^scan_shift_tb:" $(SCAN_BUILD)/fault/shift.log
	test "$$(grep -c '^chain .*FAIL$$' $(SCAN_BUILD)/fault/shift.log)" -eq 1
	grep -q "^chain $(firstword $(SCAN_FAULT)) .*FAIL$$" $(SCAN_BUILD)/fault/shift.log
	grep -qx "SCAN FAIL" $(SCAN_BUILD)/fault/shift.log

# FAULTS IN THE BENCH'S OWN CHECKS
# Each fault is a doctored copy of one RTL file under build/, never a change to rtl/, and the run
# named for it must fail with the given message.
FAULT_BUILD = $(TESTS_BUILD)/faults
FAULTS = reset_copies keeps_lock never_skipping damaged_reference peak_in_reset toggle_through_cfg_reset other_write_held swapped_loop_stage

# The loop's first stage takes Q for I. The combined line starts from that
# stage, so only the design's assertion on it, against the equalizer, must
# stop the run.
FAULT_FILE_swapped_loop_stage = rtl/cpe_loop.sv
FAULT_EDIT_swapped_loop_stage = s/z_i_c1 <= z_i;/z_i_c1 <= z_q;/
FAULT_ARGS_swapped_loop_stage = +test=frame +offset=0
FAULT_MESSAGE_swapped_loop_stage = loop stage differs from the combined word before it
FAULT_DESIGN_ASSERTION_swapped_loop_stage = yes

# A data symbol start is kept on the lock alone, as before case S4 was fixed,
# so the data symbol after a cut is delivered.
FAULT_FILE_keeps_lock = rtl/dsp_core.sv
FAULT_EDIT_keeps_lock = s/keep = held_prs || referenced;/keep = held_prs || locked;/
FAULT_ARGS_keeps_lock = +test=cut_symbol +slot=700 +offset=0
FAULT_MESSAGE_keeps_lock = beats differ from the model\|delivered after a reset

# A PRS is taken as the phase reference whether or not it lost a bin, so the
# data symbols after a PRS whose first bins came in rst_dsp_n are delivered.
FAULT_FILE_damaged_reference = rtl/dsp_core.sv
FAULT_EDIT_damaged_reference = s/whole_prs = enter \&\& held_last \&\& held_prs \&\& !held_damaged;/whole_prs = enter \&\& held_last \&\& held_prs;/
FAULT_ARGS_damaged_reference = +test=reset_dsp_prs
FAULT_MESSAGE_damaged_reference = symbols delivered\|expected LOCKED low

# The clk_fft copies of gain and offset take their reset values in reset, so
# a PRS right after the release runs with them.
FAULT_FILE_reset_copies = rtl/fft_bridge.sv
FAULT_EDIT_reset_copies = 0,/gain <= config_gain;/s//gain <= 16'h4040;/; 0,/offset <= config_offset;/s//offset <= 4'd0;/
FAULT_ARGS_reset_copies = +test=config_reset
FAULT_MESSAGE_reset_copies = beats differ from the model\|register 0[2-6]

# skipping is never set, so the words of a data symbol before the PRS enter
# the datapath. The design's assertion stops the run, whatever the bench's
# own verdict.
FAULT_FILE_never_skipping = rtl/dsp_core.sv
FAULT_EDIT_never_skipping = s/skipping <= !held_prs \&\& !referenced;/skipping <= 1'b0;/
FAULT_ARGS_never_skipping = +test=unlocked
FAULT_MESSAGE_never_skipping = faults/never_skipping/dsp_core.sv
FAULT_DESIGN_ASSERTION_never_skipping = yes

# The peak search restarts in reset, so the register copies that a clk_fft reset reloads after
# an odd number of reports take the first offset instead of the peak.
FAULT_FILE_peak_in_reset = rtl/prs_corr.sv
FAULT_EDIT_peak_in_reset = s/^    if (finished) begin$$/    if (finished || !reset_n) begin/
FAULT_ARGS_peak_in_reset = +test=reset_fft
FAULT_MESSAGE_peak_in_reset = register 020 reads

# The results toggle keeps its value through a clk_cfg reset, so after an odd number of reports
# the register bank sees a report once it is back.
FAULT_FILE_toggle_through_cfg_reset = rtl/fft_bridge.sv
FAULT_EDIT_toggle_through_cfg_reset = /!cfg_up/{n;s/report_toggle <= 1'b0;/report_toggle <= report_toggle;/}
FAULT_ARGS_toggle_through_cfg_reset = +test=reset_cfg
FAULT_MESSAGE_toggle_through_cfg_reset = PRS_VALID high after rst_cfg_n alone\|register 04[0-9a-f] reads

# The registered decode of a configuration address is held at 1, so a write to another register
# is held too while CFG_BUSY reads 1.
FAULT_FILE_other_write_held = rtl/axi_regs.sv
FAULT_EDIT_other_write_held = s/write_config_last <= write_to_config;/write_config_last <= 1'b1;/
FAULT_ARGS_other_write_held = +test=regs
FAULT_MESSAGE_other_write_held = write to LLRSCALE accepted after [0-9]* edges while CFG_BUSY reads 1

bench-faults: $(foreach fault,$(FAULTS),$(FAULT_BUILD)/$(fault).log)

$(FAULT_BUILD)/%.log: tb/dab_demod_tb.sv $(DESIGN_FILES) $(wildcard tests/cases/*.hex)
	mkdir -p $(FAULT_BUILD)/$*
	sed -e "$(FAULT_EDIT_$*)" $(FAULT_FILE_$*) > $(FAULT_BUILD)/$*/$(notdir $(FAULT_FILE_$*))
	! cmp -s $(FAULT_FILE_$*) $(FAULT_BUILD)/$*/$(notdir $(FAULT_FILE_$*))
	printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES) $(patsubst $(FAULT_FILE_$*),$(FAULT_BUILD)/$*/$(notdir $(FAULT_FILE_$*)),$(DESIGN_FILES)) \
	    tb/dab_demod_tb.sv > $(FAULT_BUILD)/$*.f
	! $(call four_state_run,dab_demod_tb,$(FAULT_BUILD)/$*.f,1) $(FAULT_ARGS_$*) > $@.run 2>&1
	grep -m 3 "ERROR.*$(FAULT_MESSAGE_$*)" $@.run
	$(if $(FAULT_DESIGN_ASSERTION_$*),,tail -n 1 $@.run | grep -qx 'BENCH FAIL')
	mv $@.run $@
