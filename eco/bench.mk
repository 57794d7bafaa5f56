# RELEASE 2.2 BENCH
# The runs that carry the bench patch's cases, in the four-state simulator with monitors beside the
# bench: sink_stall with tests/clear_race.sv, config, and reset_dsp with tests/overflow_latency.sv.
# eco-bench runs them on the patched copy, where all must pass. eco-bench-release21 runs the same
# bench on release 2.1's RTL, where sink_stall and config must fail with the clear and held-write
# messages alone, and reset_dsp must still pass.
ECO_BENCH = $(ECO)/bench
ECO_BENCH_21 = $(ECO)/bench-release21
ECO_BENCH_FILE = $(ECO_SOURCE)/tb/dab_demod_tb.sv

ECO_BENCH_THREADS = $(call four_state_threads,2) $(call four_state_build_threads,2)

# clk_cfg cycles from the last dropped bin to a setting of FIFO_OVERFLOW, as the interface states
ECO_OVERFLOW_BOUND = 11

ECO_CLEAR_EXPECT = ERROR SB_OVERRUN clear: drop at offset 0|ERROR DROPS clear: drop at offset 0|ERROR clear_race: SB_OVERRUN drop at offset 0 reads 0 after the clear, expected 1|ERROR clear_race: DROPS drop at offset 0 reads 0 after the clear, expected 1
ECO_CLEAR_ALLOW = (SB_OVERRUN|DROPS) clear: drop at offset 0 |clear_race: (SB_OVERRUN|DROPS) drop at offset 0 reads|registers read wrong after a clear
ECO_HOLD_EXPECT = ERROR GAIN write accepted in a cycle in which CFG_BUSY reads 1
ECO_HOLD_ALLOW = GAIN write accepted in a cycle in which CFG_BUSY reads 1

.PHONY: eco-bench eco-bench-release21 eco-bench-faults eco-bench-odd-request

# $(call eco_bench_list,FOLDER,DESIGN_FILE) lists the kit models, the design file's RTL and the patched bench
define eco_bench_list
	mkdir -p $(1)
	(printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES); \
	 printf '%s\n' $(call design_files,$(2)); \
	 echo $(ECO_BENCH_FILE)) > $(1)/bench.f
	(cat $(1)/bench.f; echo tests/clear_race.sv) > $(1)/clear.f
	(cat $(1)/bench.f; echo tests/overflow_latency.sv) > $(1)/overflow.f
endef

eco_clear_run = $(call four_state_run_tops,dab_demod_tb clear_race,$(1)/clear.f,1) $(ECO_BENCH_THREADS) +test=sink_stall > $(1)/sink_stall.log 2>&1
eco_hold_run = $(call four_state_run,dab_demod_tb,$(1)/bench.f,1) $(ECO_BENCH_THREADS) +test=config $(2) > $(1)/config$(3).log 2>&1
eco_overflow_run = $(call four_state_run_tops,dab_demod_tb overflow_latency,$(1)/overflow.f,1) $(ECO_BENCH_THREADS) +test=reset_dsp \
  +overflow_bound=$(ECO_OVERFLOW_BOUND) $(2) > $(1)/reset_dsp$(3).log 2>&1

# $(call eco_expect,LOG,EXPECTED,ALLOWED): every expected message is found, and no error lies outside the allowed ones
define eco_expect
	echo '$(2)' | tr '|' '\n' | while read -r text; do grep -m 1 -- "$$text" $(1) || exit 1; done
	! grep ERROR $(1) | grep -Ev -- '$(3)'
endef

eco-bench: eco-source
	$(call eco_bench_list,$(ECO_BENCH),$(ECO)/design.json)
	$(call eco_clear_run,$(ECO_BENCH)) || { tail -5 $(ECO_BENCH)/sink_stall.log; exit 1; }
	grep "^clear_race: .* trials\|clear trials" $(ECO_BENCH)/sink_stall.log
	grep -qx 'BENCH PASS' $(ECO_BENCH)/sink_stall.log
	grep "^CLEAR RACE PASS" $(ECO_BENCH)/sink_stall.log
	$(call eco_hold_run,$(ECO_BENCH)) || { tail -5 $(ECO_BENCH)/config.log; exit 1; }
	grep "GAIN writes held" $(ECO_BENCH)/config.log
	tail -n 1 $(ECO_BENCH)/config.log | grep -qx 'BENCH PASS'
	$(call eco_overflow_run,$(ECO_BENCH)) || { tail -5 $(ECO_BENCH)/reset_dsp.log; exit 1; }
	grep "^overflow_latency:\|bursts of dropped bins" $(ECO_BENCH)/reset_dsp.log
	grep -qx 'BENCH PASS' $(ECO_BENCH)/reset_dsp.log
	grep "^OVERFLOW LATENCY PASS" $(ECO_BENCH)/reset_dsp.log

eco-bench-release21: eco-source
	$(call eco_bench_list,$(ECO_BENCH_21),design.json)
	! grep -q '^$(ECO_SOURCE)/rtl/' $(ECO_BENCH_21)/bench.f
	! $(call eco_clear_run,$(ECO_BENCH_21))
	grep -qx 'BENCH FAIL' $(ECO_BENCH_21)/sink_stall.log
	$(call eco_expect,$(ECO_BENCH_21)/sink_stall.log,$(ECO_CLEAR_EXPECT),$(ECO_CLEAR_ALLOW))
	! $(call eco_hold_run,$(ECO_BENCH_21))
	tail -n 1 $(ECO_BENCH_21)/config.log | grep -qx 'BENCH FAIL'
	$(call eco_expect,$(ECO_BENCH_21)/config.log,$(ECO_HOLD_EXPECT),$(ECO_HOLD_ALLOW))
	$(call eco_overflow_run,$(ECO_BENCH_21)) || { tail -5 $(ECO_BENCH_21)/reset_dsp.log; exit 1; }
	grep "^overflow_latency:\|bursts of dropped bins" $(ECO_BENCH_21)/reset_dsp.log
	grep -qx 'BENCH PASS' $(ECO_BENCH_21)/reset_dsp.log
	grep "^OVERFLOW LATENCY PASS" $(ECO_BENCH_21)/reset_dsp.log

# BAD INPUTS
# Case C's checks with bounds one step too tight: a clear at the 12th clk_cfg edge after the release
# of rst_dsp_n, and 9 cycles from the last dropped bin. Both runs must fail on their own message.
eco-bench-faults: eco-source
	$(call eco_bench_list,$(ECO_BENCH),$(ECO)/design.json)
	! $(call eco_overflow_run,$(ECO_BENCH),+overflow_clear_edge=12,-early-clear)
	$(call eco_expect,$(ECO_BENCH)/reset_dsp-early-clear.log,ERROR FIFO_OVERFLOW set again after a clear at clk_cfg edge 12,FIFO_OVERFLOW set again after a clear at clk_cfg edge 12)
	! $(call four_state_run_tops,dab_demod_tb overflow_latency,$(ECO_BENCH)/overflow.f,1) $(ECO_BENCH_THREADS) +test=reset_dsp \
	  +overflow_bound=9 > $(ECO_BENCH)/reset_dsp-tight-bound.log 2>&1
	$(call eco_expect,$(ECO_BENCH)/reset_dsp-tight-bound.log,ERROR overflow_latency: FIFO_OVERFLOW set,overflow_latency: (FIFO_OVERFLOW set|[0-9]+ settings later than) .* after the last dropped bin)

# A write whose AWREADY rose at the edge at which the clk_fft reset arrives, with an odd number of
# configuration writes before the reset, is accepted with CFG_BUSY at 1 and fails the design's
# assertion held_while_open. Release 2.2 does not change this, so the run must fail on both.
eco-bench-odd-request: eco-source
	$(call eco_bench_list,$(ECO_BENCH),$(ECO)/design.json)
	! $(call four_state_run,dab_demod_tb,$(ECO_BENCH)/bench.f,1) $(ECO_BENCH_THREADS) +test=config_hold +odd_request > $(ECO_BENCH)/odd_request.log 2>&1
	grep -m 1 "u_axi_regs.held_while_open" $(ECO_BENCH)/odd_request.log
	grep -m 1 "$(ECO_HOLD_EXPECT)" $(ECO_BENCH)/odd_request.log
