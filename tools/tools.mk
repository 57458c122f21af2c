include tools/synth.mk
include tools/eqcheck.mk
