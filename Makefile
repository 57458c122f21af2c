SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := gbuffer_writer

# MACHINE
# The kit's flow platform and the Python with the layout module, where the machine does not set them.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG := signoff/$(TOP).toml

# DESIGN
# The encoder width must equal the RTL default, because the testbench cannot override parameters.
ENCODER_BYTES ?= 16

# SHARED WITH THE FLOW
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SDC_FUNC := constraints/func.sdc
SDC_DCC_OFF := constraints/dcc_off.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FLOW := constraints/flow.sdc

# Floorplan to GDS. The flow's include defines floorplan, place, cts, route and final, and sets
# FLOW_PLACED_DEF and FLOW_PLACED_NETLIST (and FLOW_FINAL_DEF once it routes).
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
FLOW_TARGETS := floorplan place cts route final
$(FLOW_TARGETS):
	@echo "flow/flow.mk is missing, so there is no layout flow yet" >&2; exit 1
.PHONY: $(FLOW_TARGETS)
endif

# The checks of the flow run on its last layout once placement has written one.
EARLY_INPUT := $(or $(FLOW_PLACED_DEF),$(SYNTH_NETLIST))

include tools/tools.mk

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# POWER SOURCES
# Writes the [power] sources of the sign-off configuration from the bumps over the layout. The
# grid is complete from the power grid stage on, so a placed layout serves until one is routed.
BUMP_DEF := $(or $(FLOW_FINAL_DEF),$(FLOW_PLACED_DEF))
bumps: $(BUMP_DEF)
	python3 scripts/bump_sources.py $(BUMP_DEF) $(SIGNOFF_CONFIG)

# SIGN-OFF
validate:
	signoff validate $(SIGNOFF_CONFIG)

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

ci: bench
	$(MAKE) place check_floorplan check_floorplan_fails
	$(MAKE) early equivalence

# The project's own checks of the final netlist run first, all of them even where one fails, and
# the target fails at the end if any did, after the sign-off command has run.
signoff: synth final bumps
	mkdir -p build/checks && rm -f build/checks/failed
	$(MAKE) -k netlist_checks netlist_checks_fails check_final check_clock_ports check_clock_ports_fails \
	  check_handoff_sdc check_handoff_sdc_fails check_domains check_domains_fails || touch build/checks/failed
	signoff run $(SIGNOFF_CONFIG) --record
	test ! -e build/checks/failed

help:
	@echo "make synth        synthesis at ENCODER_BYTES=$(ENCODER_BYTES) into $(SYNTH_DIR)"
	@echo "make floorplan | place | cts | route | final    layout flow"
	@echo "make equivalence  equivalence of the last netlist with the RTL"
	@echo "make bench        sign-off of the design, testbench, coverage and mutants"
	@echo "make early        sign-off of the constraints on $(EARLY_INPUT)"
	@echo "make check_handoff_sdc | check_domains    hand-off SDC against constraints/, final layout against the UPF"
	@echo "make ci           what CI runs"
	@echo "make signoff      everything, to GDS and the whole sign-off"

.PHONY: synth bumps validate lock bench early ci signoff help
