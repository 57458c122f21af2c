# CHECKED BENCH
# The sign-off bench with assertions on signals inside the design, over every run in design.json,
# and the order test once more with a slow encoder.

BENCH_CHECKED := tools/bench_checked.sh
BENCH_CHECKED_ROOT ?= build
BENCH_CHECKED_DIR := $(BENCH_CHECKED_ROOT)/tbc_bench
BENCH_CHECKED_JOBS ?= 6

BENCH_CHECKED_SLOW_RUN := +test=order +encoder_slow=60

bench_checked:
	@$(BENCH_CHECKED) --jobs $(BENCH_CHECKED_JOBS) $(BENCH_CHECKED_DIR)
	@$(BENCH_CHECKED) --name bench_checked_slow $(BENCH_CHECKED_DIR)_slow '$(BENCH_CHECKED_SLOW_RUN)'

# MUTANTS
# Mutants that survive the sign-off bench: three since 1.1, two of which move cycles that the
# interface specification leaves free while the third only adds bank reads, and two of 2.0 whose
# read data flops load in every cycle, which only their enables show. Each is applied to a copy of
# rtl/ and must fail the run that reaches it with its own assertion.
BENCH_MUTANTS := 26 27 95 25 102
BENCH_MUTANT_TARGETS := $(addprefix bench_checked_mutant,$(BENCH_MUTANTS))

MUTANT_RUN_26 := +test=metadata
MUTANT_MESSAGE_26 := a configuration packet completed while the metadata write-back buffer held a burst
MUTANT_RUN_27 := +test=metadata
MUTANT_MESSAGE_27 := the encoder reader read a bank in a cycle with no block listed or in flight, or outside its phase
MUTANT_RUN_95 := +test=reset,inject
MUTANT_MESSAGE_95 := the power-down drain did not start with no granted ECC_INJECT in the intake
MUTANT_RUN_25 := +test=backpressure +seed=1
MUTANT_MESSAGE_25 := u_burst.u_addr_queue: the read data flop had load enable 1 in a cycle after read enable 0
MUTANT_RUN_102 := +test=raw
MUTANT_MESSAGE_102 := u_tile.u_bank0: the read data flop had load enable 1 in a cycle after read enable 0

# Mutants of the clock gating, each breaking the argument that one assertion covers: a read data
# flop that misses reads, a capture payload that is stale while capture_valid is high, a packet
# control that acts on a stale head, and macro clock gates that miss the BIST accesses.
GATING_MUTANTS := bank_read metadata_read data_queue_read address_queue_read capture_on_accept stale_head \
  read_gate metadata_gate
GATING_MUTANT_TARGETS := $(addprefix bench_checked_gating_,$(GATING_MUTANTS))

MUTANT_RUN_bank_read := +test=raw
MUTANT_MESSAGE_bank_read := u_tile.u_bank0: the read data flop held
MUTANT_RUN_metadata_read := +test=workload
MUTANT_MESSAGE_metadata_read := u_dcc.u_tag_ram: the read data flop held
MUTANT_RUN_data_queue_read := +test=backpressure +seed=1
MUTANT_MESSAGE_data_queue_read := u_burst.u_data_queue: the read data flop held
MUTANT_RUN_address_queue_read := +test=backpressure +seed=1
MUTANT_MESSAGE_address_queue_read := u_burst.u_addr_queue: the read data flop held
MUTANT_RUN_capture_on_accept := +test=backpressure +seed=1
MUTANT_MESSAGE_capture_on_accept := the intake's capture payload differs from the export fields
MUTANT_RUN_stale_head := +test=ordering
MUTANT_MESSAGE_stale_head := the packet control acted on the intake's head with in_valid 0
MUTANT_RUN_read_gate := +test=bist
MUTANT_MESSAGE_read_gate := u_tile.u_bank0 read port: the macro clock pulsed 0 times
MUTANT_RUN_metadata_gate := +test=bist
MUTANT_MESSAGE_metadata_gate := u_dcc.u_tag_ram: the BIST collar compared an unknown read word

# A registered slot full flag that misses the quad which fills its slot, a raw block that does not
# wait for an encoder block at its address once that block has left its slot, and a slot whose
# address is never stored (mutant 110 of the sign-off's mutants check).
FLAG_MUTANTS := full_flag domain_order slot_address
FLAG_MUTANT_TARGETS := $(addprefix bench_checked_flag_,$(FLAG_MUTANTS))

MUTANT_RUN_full_flag := +test=raw
MUTANT_MESSAGE_full_flag := u_tile: slot
MUTANT_RUN_domain_order := $(BENCH_CHECKED_SLOW_RUN)
MUTANT_MESSAGE_domain_order := a raw block right behind the encoder's block at the same address
MUTANT_RUN_slot_address := +test=raw
MUTANT_MESSAGE_slot_address := u_tile: slot 10 holds address

bench_checked_fails: $(BENCH_MUTANT_TARGETS) $(GATING_MUTANT_TARGETS) $(FLAG_MUTANT_TARGETS)

$(BENCH_MUTANT_TARGETS): bench_checked_mutant%:
	@rm -rf $(BENCH_CHECKED_ROOT)/tbc_mutant$* && mkdir -p $(BENCH_CHECKED_ROOT)/tbc_mutant$*
	@cp -r rtl $(BENCH_CHECKED_ROOT)/tbc_mutant$*/rtl
	@python3 -B tests/cases/checked_bench_mutant.py $* $(BENCH_CHECKED_ROOT)/tbc_mutant$*/rtl > $(BENCH_CHECKED_ROOT)/tbc_mutant$*/mutant.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(BENCH_CHECKED_ROOT)/tbc_mutant$*/mutant.log)"; exit 1; }
	@$(BENCH_CHECKED) --name $@ --rtl $(BENCH_CHECKED_ROOT)/tbc_mutant$*/rtl --refuse '$(MUTANT_MESSAGE_$*)' \
	  $(BENCH_CHECKED_ROOT)/tbc_mutant$* '$(MUTANT_RUN_$*)'

$(GATING_MUTANT_TARGETS): bench_checked_gating_%:
	@rm -rf $(BENCH_CHECKED_ROOT)/tbc_gating_$* && mkdir -p $(BENCH_CHECKED_ROOT)/tbc_gating_$*
	@cp -r rtl $(BENCH_CHECKED_ROOT)/tbc_gating_$*/rtl
	@python3 -B tests/cases/checked_bench_mutant.py $* $(BENCH_CHECKED_ROOT)/tbc_gating_$*/rtl > $(BENCH_CHECKED_ROOT)/tbc_gating_$*/mutant.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(BENCH_CHECKED_ROOT)/tbc_gating_$*/mutant.log)"; exit 1; }
	@$(BENCH_CHECKED) --name $@ --rtl $(BENCH_CHECKED_ROOT)/tbc_gating_$*/rtl --refuse "$(MUTANT_MESSAGE_$*)" \
	  $(BENCH_CHECKED_ROOT)/tbc_gating_$* '$(MUTANT_RUN_$*)'

$(FLAG_MUTANT_TARGETS): bench_checked_flag_%:
	@rm -rf $(BENCH_CHECKED_ROOT)/tbc_flag_$* && mkdir -p $(BENCH_CHECKED_ROOT)/tbc_flag_$*
	@cp -r rtl $(BENCH_CHECKED_ROOT)/tbc_flag_$*/rtl
	@python3 -B tests/cases/checked_bench_mutant.py $* $(BENCH_CHECKED_ROOT)/tbc_flag_$*/rtl > $(BENCH_CHECKED_ROOT)/tbc_flag_$*/mutant.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(BENCH_CHECKED_ROOT)/tbc_flag_$*/mutant.log)"; exit 1; }
	@$(BENCH_CHECKED) --name $@ --rtl $(BENCH_CHECKED_ROOT)/tbc_flag_$*/rtl --refuse "$(MUTANT_MESSAGE_$*)" \
	  $(BENCH_CHECKED_ROOT)/tbc_flag_$* '$(MUTANT_RUN_$*)'

# REACH CHECKS AND GUARDS
# Four checks that a run reached its case (two of the sign-off bench, two of the checked bench) and
# five guards of the checked bench against a check that compared nothing. Each case changes a copy
# of tb/ or rtl/ so that its run misses what the check looks for, and the run must fail with the
# check's own message.
REACH_CASES := inject_sweep export_stall target_writeback read_known capture full_flags slot_addresses reset_beat \
  encoder_slow
REACH_CASE_TARGETS := $(addprefix bench_checked_reach_,$(REACH_CASES))

REACH_RUN_inject_sweep := +test=inject
REACH_MESSAGE_inject_sweep := cycles after rst_n rose, which misses the domain reset or the cycles after it
REACH_RUN_export_stall := +test=inject
REACH_MESSAGE_export_stall := the export port did not stall against a held L2
REACH_RUN_target_writeback := +test=metadata
REACH_MESSAGE_target_writeback := no TARGET settled behind a write-back that found the burst queue full, so the case was not reached
REACH_RUN_read_known := +test=ordering
REACH_MESSAGE_read_known := u_tile.u_bank0: the read data flop never held a known word, so its check compared nothing
REACH_RUN_capture := +test=bist
REACH_MESSAGE_capture := no capture was checked against the export fields
REACH_RUN_full_flags := +test=bist
REACH_MESSAGE_full_flags := no open slot was checked for slot_full
REACH_RUN_slot_addresses := +test=bist
REACH_MESSAGE_slot_addresses := no held slot was checked for its address
REACH_RUN_reset_beat := +test=reset
REACH_MESSAGE_reset_beat := no second beat waited for L2 through rst_n and then went out, so the case was not reached
REACH_RUN_encoder_slow := $(BENCH_CHECKED_SLOW_RUN)
REACH_MESSAGE_encoder_slow := no raw block was listed behind a block of its address inside the domain, so the case was not reached

bench_checked_reach_fails: $(REACH_CASE_TARGETS)

$(REACH_CASE_TARGETS): bench_checked_reach_%:
	@rm -rf $(BENCH_CHECKED_ROOT)/tbc_reach_$* && mkdir -p $(BENCH_CHECKED_ROOT)/tbc_reach_$*
	@cp -r rtl tb $(BENCH_CHECKED_ROOT)/tbc_reach_$*/
	@python3 -B tests/cases/reach_cases.py $* $(BENCH_CHECKED_ROOT)/tbc_reach_$* > $(BENCH_CHECKED_ROOT)/tbc_reach_$*/case.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(BENCH_CHECKED_ROOT)/tbc_reach_$*/case.log)"; exit 1; }
	@$(BENCH_CHECKED) --name $@ --rtl $(BENCH_CHECKED_ROOT)/tbc_reach_$*/rtl --tb $(BENCH_CHECKED_ROOT)/tbc_reach_$*/tb \
	  --refuse "$(REACH_MESSAGE_$*)" $(BENCH_CHECKED_ROOT)/tbc_reach_$* '$(REACH_RUN_$*)'

.PHONY: bench_checked bench_checked_fails bench_checked_reach_fails $(BENCH_MUTANT_TARGETS) $(GATING_MUTANT_TARGETS) \
  $(REACH_CASE_TARGETS)
