include tools/synth.mk
include tools/eqcheck.mk
include tools/netlist_checks.mk
include tools/bench_checked.mk
include tools/power.mk
