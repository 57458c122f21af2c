# EQUIVALENCE
# The netlist under test is the last one of the layout: the final one of the ECO, the placed one
# of the 1.0 flow, the synthesized one until placement exists.

EQCHECK_NETLIST ?= $(if $(ECO_START),$(FLOW_BUILD_DIR)/final.v,$(or $(FLOW_PLACED_NETLIST),$(SYNTH_NETLIST)))

equivalence: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	tools/eqcheck.sh $(EQCHECK_NETLIST) $(SYNTH_DIR) $(ENCODER_BYTES)

# FUNCTIONAL ECO
# The patch that takes the 1.0 netlist to the new one, proved equal to it by the checker
$(ECO_PATCH): $(BASE_NETLIST) $(SYNTH_NETLIST) scripts/eco_patch.py tools/eco_diff.sh
	tools/eco_diff.sh $(BASE_NETLIST) $(SYNTH_NETLIST) $(dir $@) $(ECO_PATCH_OPTIONS)

.PHONY: equivalence
