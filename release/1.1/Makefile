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

# RELEASES
# Release 1.1 is the routed layout of release 1.0 with a functional ECO. The 1.0 layout is rebuilt
# from rtl/ with the files of release/1.0/rtl in place of their new versions, and its netlist and
# final DEF must come out as released (release/1.0/netlist.sha256 and layout.sha256).
BASE_SYNTH_DIR := build/synth_1.0
BASE_RTL_DIR := $(BASE_SYNTH_DIR)/rtl
BASE_NETLIST := $(BASE_SYNTH_DIR)/$(TOP).v
BASE_FLOW_DIR := build/flow
ECO_DIR := build/eco
ECO_PATCH := build/eco_patch/patch.txt
# New cells of the default domain meet the DCC domain only through its clamps.
ECO_PATCH_OPTIONS := --boundary u_clamp_ --avoid u_dcc.

# The layout that the flow, check and hand-off targets work on: eco (release 1.1) or base (1.0).
LAYOUT ?= eco
ifeq ($(LAYOUT),eco)
FLOW_BUILD_DIR := $(ECO_DIR)
ECO_START := $(BASE_FLOW_DIR)/final.odb
else
FLOW_BUILD_DIR := $(BASE_FLOW_DIR)
FLOW_NETLIST := $(BASE_NETLIST)
ECO_START :=
endif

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

# The 1.0 netlist, from the 1.0 RTL in a folder of its own
ifneq ($(SYNTH_DIR),$(BASE_SYNTH_DIR))
$(BASE_NETLIST): FORCE
	@mkdir -p $(BASE_RTL_DIR)
	@for file in rtl/*.v; do \
	  source=$$file; name=$$(basename $$file); \
	  if [ -e release/1.0/rtl/$$name ]; then source=release/1.0/rtl/$$name; fi; \
	  cmp -s $$source $(BASE_RTL_DIR)/$$name || cp $$source $(BASE_RTL_DIR)/$$name; done
	@for file in $(BASE_RTL_DIR)/*.v; do test -e rtl/$$(basename $$file) || rm $$file; done
	$(MAKE) SYNTH_DIR=$(BASE_SYNTH_DIR) SYNTH_RTL_DIR=$(BASE_RTL_DIR) $(BASE_NETLIST)
	@sha256sum -c --quiet release/1.0/netlist.sha256 || { echo "the rebuilt 1.0 netlist differs from the released one" >&2; exit 1; }
endif

# The 1.0 layout, which the ECO starts from
ifeq ($(LAYOUT),eco)
$(BASE_FLOW_DIR)/final.inputs: FORCE
	$(MAKE) LAYOUT=base $(BASE_FLOW_DIR)/final.odb $(BASE_FLOW_DIR)/final.def
	@sha256sum -c --quiet release/1.0/layout.sha256 || { echo "the rebuilt 1.0 layout differs from the released one" >&2; exit 1; }
endif
base:
	$(MAKE) LAYOUT=base $(BASE_FLOW_DIR)/final.odb

# POWER SOURCES
# Writes the [power] sources of the sign-off configuration from the bumps over the layout. The
# grid is complete from the power grid stage on, so a placed layout serves until one is routed.
BUMP_DEF := $(or $(FLOW_FINAL_DEF),$(FLOW_PLACED_DEF))
bumps: $(BUMP_DEF)
	python3 scripts/bump_sources.py $(BUMP_DEF) $(SIGNOFF_CONFIG)

# FROZEN LAYOUT
# Writes the except list of [frozen] in the sign-off configuration from the ECO's reports of the
# cells that it removed.
frozen_except: $(ECO_DIR)/final.odb
	python3 scripts/frozen_except.py $(ECO_DIR)/reports/functional_eco_removed.txt $(SIGNOFF_CONFIG)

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
	$(MAKE) bench_checked bench_checked_fails
	$(MAKE) LAYOUT=base place check_floorplan check_floorplan_fails
	$(MAKE) LAYOUT=base early
	$(MAKE) equivalence

# The project's own checks of the final netlist run first, all of them even where one fails, and
# the target fails at the end if any did, after the sign-off command has run.
signoff: synth final bumps frozen_except
	mkdir -p build/checks && rm -f build/checks/failed
	$(MAKE) -k bench_checked bench_checked_fails netlist_checks netlist_checks_fails check_final check_clock_ports check_clock_ports_fails \
	  check_handoff_sdc check_handoff_sdc_fails check_domains check_domains_fails || touch build/checks/failed
	signoff run $(SIGNOFF_CONFIG) --record
	test ! -e build/checks/failed

help:
	@echo "make synth        synthesis at ENCODER_BYTES=$(ENCODER_BYTES) into $(SYNTH_DIR)"
	@echo "make base         the release 1.0 layout in $(BASE_FLOW_DIR)"
	@echo "make final        release 1.1: the ECO of the 1.0 layout in $(ECO_DIR), to GDS and hand-off views"
	@echo "make LAYOUT=base floorplan | place | cts | route | final    stages of the 1.0 flow"
	@echo "make equivalence  equivalence of the last netlist with the RTL"
	@echo "make bench        sign-off of the design, testbench, coverage and mutants"
	@echo "make early        sign-off of the constraints on $(EARLY_INPUT)"
	@echo "make check_handoff_sdc | check_domains    hand-off SDC against constraints/, final layout against the UPF"
	@echo "make ci           what CI runs"
	@echo "make signoff      everything, to GDS and the whole sign-off"

.PHONY: synth base bumps frozen_except validate lock bench early ci signoff help
