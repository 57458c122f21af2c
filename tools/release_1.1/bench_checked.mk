# CHECKED BENCH
# The sign-off bench with assertions on signals inside the design, over every run in design.json.

BENCH_CHECKED := tools/bench_checked.sh
BENCH_CHECKED_DIR := build/tbc_bench

bench_checked:
	@$(BENCH_CHECKED) $(BENCH_CHECKED_DIR)

# MUTANTS
# Three mutants that change nothing at the ports and survive the sign-off bench. Each is applied to
# a copy of rtl/ and must fail the run that reaches it with its own assertion.
BENCH_MUTANTS := 26 27 95
BENCH_MUTANT_TARGETS := $(addprefix bench_checked_mutant,$(BENCH_MUTANTS))

MUTANT_RUN_26 := +test=metadata
MUTANT_MESSAGE_26 := a configuration packet completed while the metadata write-back buffer held a burst
MUTANT_RUN_27 := +test=metadata
MUTANT_MESSAGE_27 := the encoder reader read a bank in a cycle with no block listed or in flight, or outside its phase
MUTANT_RUN_95 := +test=reset,inject
MUTANT_MESSAGE_95 := the power-down drain did not start with no granted ECC_INJECT in the intake

bench_checked_fails: $(BENCH_MUTANT_TARGETS)

$(BENCH_MUTANT_TARGETS): bench_checked_mutant%:
	@rm -rf build/tbc_mutant$* && mkdir -p build/tbc_mutant$*
	@cp -r rtl build/tbc_mutant$*/rtl
	@python3 -B tests/cases/checked_bench_mutant.py $* build/tbc_mutant$*/rtl > build/tbc_mutant$*/mutant.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 build/tbc_mutant$*/mutant.log)"; exit 1; }
	@$(BENCH_CHECKED) --name $@ --rtl build/tbc_mutant$*/rtl --refuse '$(MUTANT_MESSAGE_$*)' \
	  build/tbc_mutant$* '$(MUTANT_RUN_$*)'

.PHONY: bench_checked bench_checked_fails $(BENCH_MUTANT_TARGETS)
