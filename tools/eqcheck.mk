# EQUIVALENCE
# The netlist under test is the last one of the flow, the synthesized one until placement exists.

EQCHECK_NETLIST ?= $(or $(FLOW_PLACED_NETLIST),$(SYNTH_NETLIST))

equivalence: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	tools/eqcheck.sh $(EQCHECK_NETLIST) $(SYNTH_DIR) $(ENCODER_BYTES)

.PHONY: equivalence
