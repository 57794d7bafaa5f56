# FOUR-STATE SIMULATOR
# Kit models are read behaviourally and without timing checks, since these runs judge logic values alone.

FOUR_STATE_SIM = $(SIMULATE) -nospecify +define+FUNCTIONAL

# $(call four_state_run,TOP,FILE_LIST,SEED)
four_state_run = $(FOUR_STATE_SIM) -f $(2) --top $(1) --seed $(3)

# $(call four_state_define,NAME,VALUE)
four_state_define = +define+$(1)=$(2)

# $(call four_state_threads,COUNT)
four_state_threads = --threads $(1)

# $(call four_state_build_threads,COUNT) caps the threads that compile a run
four_state_build_threads = --build-threads $(1)

# $(call four_state_run_tops,TOPS,FILE_LIST,SEED) runs several top-level modules together
four_state_run_tops = $(FOUR_STATE_SIM) -f $(2) $(foreach top,$(1),--top $(top)) --seed $(3)

# $(call four_state_assertion_at,FILE) matches the log line of an assertion of FILE that failed
four_state_assertion_at = $(1):[0-9]+: \[ProcAssertFail\]

# $(call four_state_failed_assertions,LOG) prints the scope of each failed assertion in LOG, one a line
four_state_failed_assertions = grep -A1 ProcAssertFail $(1) | sed -n 's/.*Scope: //p'
