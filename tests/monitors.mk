# BENCH RUNS WITH MONITORS
# sink_stall, config and reset_dsp in the four-state simulator, with tests/clear_race.sv beside
# sink_stall and tests/overflow_latency.sv beside reset_dsp. On rtl/ all must pass, and the bench
# and clear_race must give every clear trial the same drop offset.
MONITOR_BUILD = $(TESTS_BUILD)/monitors
MONITOR_THREADS = $(call four_state_threads,2) $(call four_state_build_threads,1)

# clk_cfg cycles from the last dropped bin to a setting of FIFO_OVERFLOW, as the interface states
MONITOR_OVERFLOW_BOUND = 11

.PHONY: monitors monitors-faults monitors-hold-fault monitors-release21 monitors-release22

# $(call monitor_list,FOLDER,RTL) lists the kit models, the design's RTL as found in RTL, and the bench
define monitor_list
	mkdir -p $(1)
	(printf '%s\n' $(KIT_CELLS) $(KIT_MEMORIES); \
	 printf '%s\n' $(patsubst rtl/%,$(2)/%,$(DESIGN_FILES)); \
	 echo tb/dab_demod_tb.sv) > $(1)/bench.f
	(cat $(1)/bench.f; echo tests/clear_race.sv) > $(1)/clear.f
	(cat $(1)/bench.f; echo tests/overflow_latency.sv) > $(1)/overflow.f
endef

# $(call monitor_*_run,FOLDER,PLUSARGS,SUFFIX) writes FOLDER/RUN$(SUFFIX).log
monitor_clear_run = $(call four_state_run_tops,dab_demod_tb clear_race,$(1)/clear.f,1) $(MONITOR_THREADS) +test=sink_stall $(2) \
  > $(1)/sink_stall$(3).log 2>&1
monitor_hold_run = $(call four_state_run,dab_demod_tb,$(1)/bench.f,1) $(MONITOR_THREADS) +test=config $(2) > $(1)/config$(3).log 2>&1
monitor_overflow_run = $(call four_state_run_tops,dab_demod_tb overflow_latency,$(1)/overflow.f,1) $(MONITOR_THREADS) +test=reset_dsp \
  +overflow_bound=$(MONITOR_OVERFLOW_BOUND) $(2) > $(1)/reset_dsp$(3).log 2>&1

# $(call monitor_expect,LOG,EXPECTED,ALLOWED): every expected message is found, and no error lies outside the allowed ones
define monitor_expect
	echo '$(2)' | tr '|' '\n' | while read -r text; do grep -m 1 -- "$$text" $(1) || exit 1; done
	! grep ERROR $(1) | grep -Ev -- '$(3)'
endef

# $(call monitor_offsets,LOG): the bench's offset for each clear trial, in order, equals clear_race's
define monitor_offsets
	grep -o '^dab_demod_tb: [A-Z_]* drop at offset -*[0-9]*' $(1) | sed 's/^dab_demod_tb: //' > $(1).bench
	grep -o '^clear_race: [A-Z_]* drop at offset -*[0-9]*' $(1) | sed 's/^clear_race: //' > $(1).monitor
	test -s $(1).bench
	diff $(1).bench $(1).monitor
	echo "bench and clear_race agree on the drop offsets of $$(wc -l < $(1).bench) clear trials"
endef

# $(call monitor_overflow_pass,FOLDER)
define monitor_overflow_pass
	$(call monitor_overflow_run,$(1)) || { tail -5 $(1)/reset_dsp.log; exit 1; }
	grep "^overflow_latency:\|bursts of dropped bins" $(1)/reset_dsp.log
	grep -qx 'BENCH PASS' $(1)/reset_dsp.log
	grep "^OVERFLOW LATENCY PASS" $(1)/reset_dsp.log
endef

monitors: design.json
	$(call monitor_list,$(MONITOR_BUILD)/rtl,rtl)
	$(call monitor_clear_run,$(MONITOR_BUILD)/rtl) || { tail -5 $(MONITOR_BUILD)/rtl/sink_stall.log; exit 1; }
	grep "clear trials at offsets\|^clear_race: .* trials" $(MONITOR_BUILD)/rtl/sink_stall.log
	grep -qx 'BENCH PASS' $(MONITOR_BUILD)/rtl/sink_stall.log
	grep "^CLEAR RACE PASS" $(MONITOR_BUILD)/rtl/sink_stall.log
	$(call monitor_offsets,$(MONITOR_BUILD)/rtl/sink_stall.log)
	$(call monitor_hold_run,$(MONITOR_BUILD)/rtl) || { tail -5 $(MONITOR_BUILD)/rtl/config.log; exit 1; }
	grep "GAIN writes held" $(MONITOR_BUILD)/rtl/config.log
	tail -n 1 $(MONITOR_BUILD)/rtl/config.log | grep -qx 'BENCH PASS'
	$(call monitor_overflow_pass,$(MONITOR_BUILD)/rtl)

# BAD INPUTS
# Case C's checks with bounds one step too tight: a clear at the 12th clk_cfg edge after the release
# of rst_dsp_n, and 9 cycles from the last dropped bin. The clear trials with a drop latency one
# cycle short, so that every drop lands one cycle after the offset the bench placed it at. Each run
# must fail on its own messages.
MONITOR_LATE_EXPECT = ERROR SB_OVERRUN clear: drop placed at offset 0, but the read that ends the strobe does not show it|ERROR DROPS clear: drop placed at offset -1, but the read that ends the strobe shows it|ERROR SB_OVERRUN clear: drop at offset -1 .* reads 1 after the clear, expected 0
MONITOR_LATE_ALLOW = (SB_OVERRUN|DROPS) clear: drop (placed at offset (0|-1), but the read|at offset -1 .* reads 1 after the clear, expected 0)

monitors-faults: design.json
	$(call monitor_list,$(MONITOR_BUILD)/rtl,rtl)
	! $(call monitor_overflow_run,$(MONITOR_BUILD)/rtl,+overflow_clear_edge=12,-early-clear)
	$(call monitor_expect,$(MONITOR_BUILD)/rtl/reset_dsp-early-clear.log,ERROR FIFO_OVERFLOW set again after a clear at clk_cfg edge 12,FIFO_OVERFLOW set again after a clear at clk_cfg edge 12)
	! $(call four_state_run_tops,dab_demod_tb overflow_latency,$(MONITOR_BUILD)/rtl/overflow.f,1) $(MONITOR_THREADS) +test=reset_dsp \
	  +overflow_bound=9 > $(MONITOR_BUILD)/rtl/reset_dsp-tight-bound.log 2>&1
	$(call monitor_expect,$(MONITOR_BUILD)/rtl/reset_dsp-tight-bound.log,ERROR overflow_latency: FIFO_OVERFLOW set,overflow_latency: (FIFO_OVERFLOW set|[0-9]+ settings later than) .* after the last dropped bin)
	! $(call four_state_run,dab_demod_tb,$(MONITOR_BUILD)/rtl/bench.f,1) $(MONITOR_THREADS) +test=clear_race +drop_latency=4 \
	  > $(MONITOR_BUILD)/rtl/clear_race-late-drop.log 2>&1
	tail -n 1 $(MONITOR_BUILD)/rtl/clear_race-late-drop.log | grep -qx 'BENCH FAIL'
	$(call monitor_expect,$(MONITOR_BUILD)/rtl/clear_race-late-drop.log,$(MONITOR_LATE_EXPECT),$(MONITOR_LATE_ALLOW))

# $(call hold_arrival_message,EDGE,COUNT), as config writes it for a write accepted at EDGE after
# the arrival of a clk_fft reset
hold_arrival_message = GAIN write accepted at clk_cfg edge $(1) after the arrival of rst_fft_n and before its release, so before the resend was acknowledged, after an $(2) count

# AWREADY and WREADY gated by CFG_BUSY instead of the hold, in a copy of rtl/axi_regs.sv. After an
# even count CFG_BUSY still reads 0 in the cycle after the reset's arrival, so a write is accepted
# at the next edge. config must fail on that message alone.
HOLD_FAULT_EDIT = s/write_open = write_ready \&\& !(write_config_last \&\& config_hold)/write_open = write_ready \&\& !(write_config_last \&\& config_busy)/

monitors-hold-fault: design.json
	mkdir -p $(MONITOR_BUILD)/hold-fault/rtl
	cp rtl/*.sv $(MONITOR_BUILD)/hold-fault/rtl/
	sed '$(HOLD_FAULT_EDIT)' rtl/axi_regs.sv > $(MONITOR_BUILD)/hold-fault/rtl/axi_regs.sv
	! cmp -s rtl/axi_regs.sv $(MONITOR_BUILD)/hold-fault/rtl/axi_regs.sv
	$(call monitor_list,$(MONITOR_BUILD)/hold-fault,$(MONITOR_BUILD)/hold-fault/rtl)
	grep -q '^$(MONITOR_BUILD)/hold-fault/rtl/axi_regs.sv$$' $(MONITOR_BUILD)/hold-fault/bench.f
	! $(call monitor_hold_run,$(MONITOR_BUILD)/hold-fault)
	tail -n 1 $(MONITOR_BUILD)/hold-fault/config.log | grep -qx 'BENCH FAIL'
	$(call monitor_expect,$(MONITOR_BUILD)/hold-fault/config.log,ERROR $(call hold_arrival_message,1,even),$(call hold_arrival_message,1,even))

# RELEASE COPIES
# Each copy is rtl/ with a patch from tests/ applied, and each file that the patch changes must
# then hash as that release's own, so that a patch left behind by a change to rtl/ fails here.
# Each patch is written as git diff -R COMMIT -- FILES, from rtl/ back to that commit's files.
# Release 2.1 (commit 40f66b4): git show 40f66b4:rtl/FILE | sha256sum
RELEASE_21_FILES = out_stage axi_regs
RELEASE_21_SHA256_out_stage = 104d208314f6379d0eb71699ce1e935503cba1da34ef9d28a11565c92e989756
RELEASE_21_SHA256_axi_regs = 00fc722993da610adccd383d9401a319c35ef82b12f41ab20de36281f4a99c31
# Release 2.2's RTL (commit 6a98460): git show 6a98460:rtl/axi_regs.sv | sha256sum
RELEASE_22_FILES = axi_regs
RELEASE_22_SHA256_axi_regs = 817722f4f9bcae2ed1d5f321b43356eb0645ef8c70c6d08d18989f57750d241c
# Release 3.0 (commit fcf9c02), for the proof against it: git show fcf9c02:rtl/FILE | sha256sum
RELEASE_30_FILES = axi_regs chan_est cpe_loop delay_line dsp_core in_stage smooth_fir
RELEASE_30_SHA256_axi_regs = 8f0be911f7a271513dcd1084c31e85143c77505e11a2d38ac0d9db8610b0353e
RELEASE_30_SHA256_chan_est = 1024947eb6b38313aac480aa7526d8e1148ffb33c8a51d82b3f49f444f159c9a
RELEASE_30_SHA256_cpe_loop = 858ed449cceaa05c550418fa43e68809dbf15779322b6994f563fe00086982d5
RELEASE_30_SHA256_delay_line = e75f9a3a64df6a1e58ee8d02dcf3334ca4ee8bb289e3f25600b934529466ab66
RELEASE_30_SHA256_dsp_core = 4e3c0f4b7e9c92576bfb3b0cf57775ef57f87e47750dd6e90ea04118924fb517
RELEASE_30_SHA256_in_stage = df6b4315be3ed41231b8f4424f4bbe7dc665c495f79cd13a30bfd9472701f245
RELEASE_30_SHA256_smooth_fir = dfc3de45292180258ae3afd54a9fdc0fc2cafe1a97dfd8a3a16595627a1aee9d

# $(call release_rtl,FOLDER,RELEASE) writes FOLDER/rtl
define release_rtl
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/
	patch -d $(1) -p1 --no-backup-if-mismatch --quiet < tests/rtl-release-$(2).patch
	$(foreach file,$(RELEASE_$(subst .,,$(2))_FILES),echo "$(RELEASE_$(subst .,,$(2))_SHA256_$(file))  $(1)/rtl/$(file).sv" | sha256sum --check &&) true
endef

# $(call release_copy,FOLDER,RELEASE) writes FOLDER/rtl and the run lists
define release_copy
	$(call release_rtl,$(1),$(2))
	$(call monitor_list,$(1),$(1)/rtl)
	grep -q '^$(1)/rtl/axi_regs.sv$$' $(1)/bench.f
endef

# Release 2.1 cleared SB_OVERRUN and DROP_COUNT again in the second clk_dsp cycle of a clear, and
# accepted a GAIN write with CFG_BUSY at 1 after a clk_fft reset, whatever the count of writes. It
# accepted them one edge after the reset's arrival after either count, and two edges after it after
# an even count. sink_stall and config must fail on those messages alone, and reset_dsp must still
# pass.
RELEASE_21_CLEAR_EXPECT = ERROR SB_OVERRUN clear: drop at offset 0|ERROR DROPS clear: drop at offset 0|ERROR clear_race: SB_OVERRUN drop at offset 0 reads 0 after the clear, expected 1|ERROR clear_race: DROPS drop at offset 0 reads 0 after the clear, expected 1
RELEASE_21_CLEAR_ALLOW = (SB_OVERRUN|DROPS) clear: drop at offset 0 .* reads 0 after the clear, expected 1|clear_race: (SB_OVERRUN|DROPS) drop at offset 0 reads|registers read wrong after a clear
RELEASE_21_ARRIVAL = $(call hold_arrival_message,1,even)|$(call hold_arrival_message,1,odd)|$(call hold_arrival_message,2,even)
RELEASE_21_HOLD_EXPECT = ERROR GAIN write accepted in a cycle in which CFG_BUSY reads 1, after an even count|ERROR GAIN write accepted in a cycle in which CFG_BUSY reads 1, after an odd count|ERROR $(call hold_arrival_message,1,even)|ERROR $(call hold_arrival_message,1,odd)|ERROR $(call hold_arrival_message,2,even)|u_axi_regs.held_while_open
RELEASE_21_HOLD_ALLOW = GAIN write accepted in a cycle in which CFG_BUSY reads 1, after an (even|odd) count|$(RELEASE_21_ARRIVAL)|$(call four_state_assertion_at,axi_regs.sv)

# Release 2.2 accepted the write one edge after the reset's arrival, after either count, and with
# CFG_BUSY at 1 after an odd count. config must fail on those messages and the assertion
# held_while_open alone.
RELEASE_22_HOLD_EXPECT = ERROR GAIN write accepted in a cycle in which CFG_BUSY reads 1, after an odd count|ERROR $(call hold_arrival_message,1,even)|ERROR $(call hold_arrival_message,1,odd)|u_axi_regs.held_while_open
RELEASE_22_HOLD_ALLOW = GAIN write accepted in a cycle in which CFG_BUSY reads 1, after an odd count|$(call hold_arrival_message,1,even)|$(call hold_arrival_message,1,odd)|$(call four_state_assertion_at,axi_regs.sv)

monitors-release21: design.json
	$(call release_copy,$(MONITOR_BUILD)/release-2.1,2.1)
	! $(call monitor_clear_run,$(MONITOR_BUILD)/release-2.1)
	grep -qx 'BENCH FAIL' $(MONITOR_BUILD)/release-2.1/sink_stall.log
	$(call monitor_expect,$(MONITOR_BUILD)/release-2.1/sink_stall.log,$(RELEASE_21_CLEAR_EXPECT),$(RELEASE_21_CLEAR_ALLOW))
	$(call monitor_offsets,$(MONITOR_BUILD)/release-2.1/sink_stall.log)
	! $(call monitor_hold_run,$(MONITOR_BUILD)/release-2.1)
	tail -n 1 $(MONITOR_BUILD)/release-2.1/config.log | grep -qx 'BENCH FAIL'
	$(call monitor_expect,$(MONITOR_BUILD)/release-2.1/config.log,$(RELEASE_21_HOLD_EXPECT),$(RELEASE_21_HOLD_ALLOW))
	! $(call four_state_failed_assertions,$(MONITOR_BUILD)/release-2.1/config.log) | grep -v 'u_axi_regs\.held_while_open$$'
	$(call monitor_overflow_pass,$(MONITOR_BUILD)/release-2.1)

monitors-release22: design.json
	$(call release_copy,$(MONITOR_BUILD)/release-2.2,2.2)
	! $(call monitor_hold_run,$(MONITOR_BUILD)/release-2.2)
	tail -n 1 $(MONITOR_BUILD)/release-2.2/config.log | grep -qx 'BENCH FAIL'
	$(call monitor_expect,$(MONITOR_BUILD)/release-2.2/config.log,$(RELEASE_22_HOLD_EXPECT),$(RELEASE_22_HOLD_ALLOW))
	! $(call four_state_failed_assertions,$(MONITOR_BUILD)/release-2.2/config.log) | grep -v 'u_axi_regs\.held_while_open$$'
	grep -m 1 "after an odd count" $(MONITOR_BUILD)/release-2.2/config.log
