# EQUIVALENCE
# The netlist under test is the last one of the layout: the placed one, or the synthesized one
# where the flow is missing.

EQCHECK_NETLIST ?= $(or $(FLOW_PLACED_NETLIST),$(SYNTH_NETLIST))

equivalence: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	tools/eqcheck.sh $(EQCHECK_NETLIST) $(SYNTH_DIR) $(ENCODER_BYTES)

.PHONY: equivalence
