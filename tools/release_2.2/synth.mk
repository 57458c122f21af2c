# SYNTHESIS
# Stages rebuild when the content of their inputs changes, not their dates: each stage keeps a
# stamp of its input hashes, rewritten only when they differ.

SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/gbuffer_writer.v
SYNTH_RTL_DIR ?= rtl
SYNTH_SOURCES = $(sort $(wildcard $(SYNTH_RTL_DIR)/*.v))
SYNTH_INPUTS = $(SYNTH_SOURCES) tools/synth.tcl constraints/func.sdc constraints/clock.sdc constraints/ports.sdc
RTL_ENCODER_BYTES := $(shell sed -n 's/.*parameter *ENCODER_BYTES *= *\([0-9][0-9]*\).*/\1/p' rtl/gbuffer_writer.v 2>/dev/null | head -n 1)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "ENCODER_BYTES $(ENCODER_BYTES)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sign-off netlist must be built at the RTL's own default, because the testbench
# cannot override parameters. Other widths go to a folder of their own.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@if [ "$(SYNTH_DIR)" = build/synth ] && [ "$(ENCODER_BYTES)" != "$(RTL_ENCODER_BYTES)" ]; then \
	  echo "ENCODER_BYTES=$(ENCODER_BYTES) differs from the RTL default $(RTL_ENCODER_BYTES); use another SYNTH_DIR" >&2; exit 1; fi
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(ENCODER_BYTES) $(SYNTH_DIR) $(SYNTH_RTL_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	python3 scripts/cell_counts.py $@ > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

.PHONY: FORCE
FORCE:
