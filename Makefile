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

# LAYOUT
# The flow, check and hand-off targets work on the layout of the current release, whose number
# RELEASE gives to the files measured from it (idle power). Earlier releases are built by their own
# targets below.
LAYOUT ?= new
ifneq ($(LAYOUT),new)
$(error LAYOUT=$(LAYOUT) is gone: make base builds release 1.0 and make release_1.1 builds release 1.1)
endif
RELEASE := 2.3
FLOW_BUILD_DIR := build/layout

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

# RELEASES
# Releases 1.0 and 1.1 are built from their own sources in release/1.1 and tools/release_1.1, which
# are copied into a tree of their own with its build folder beside it, so that nothing of the
# current tree is read. Release 1.1 is the routed 1.0 layout with a functional ECO, so one tree
# serves both. Every build must match the checksums of its release run.
RELEASE_DIR := build/release_1.1
RELEASE_CASE_DIR := $(RELEASE_DIR)/case

# The copy keeps file times, so that the tree's own make redoes only what changed.
stage_release = rm -rf $(1)/tree && mkdir -p $(1)/tree $(1)/build && cp -a release/1.1/. $(1)/tree && \
  rm -f $(1)/tree/README.rst $(1)/tree/netlist.sha256 $(1)/tree/layout.sha256 && \
  cp -a tools/release_1.1/. $(1)/tree/tools && ln -s ../build $(1)/tree/build

# The current flow exports its hand-off folder and limits file, which the release tree must not inherit.
release_make = cd $(1)/tree && env -u HANDOFF_DIR -u LIMITS_FILE $(MAKE) --no-print-directory

base:
	@$(call stage_release,$(RELEASE_DIR))
	$(call release_make,$(RELEASE_DIR)) base
	cd $(RELEASE_DIR)/tree && sha256sum -c release/1.0/netlist.sha256 release/1.0/layout.sha256

release_1.1:
	@$(call stage_release,$(RELEASE_DIR))
	$(call release_make,$(RELEASE_DIR)) LAYOUT=eco final
	cd $(RELEASE_DIR)/tree && sha256sum -c release/1.0/netlist.sha256 release/1.0/layout.sha256 \
	  $(CURDIR)/release/1.1/netlist.sha256 $(CURDIR)/release/1.1/layout.sha256

release_check:
	@$(call stage_release,$(RELEASE_DIR))
	$(call release_make,$(RELEASE_DIR)) build/synth_1.0/$(TOP).v
	cd $(RELEASE_DIR)/tree && sha256sum -c release/1.0/netlist.sha256

# The check must refuse a 1.0 netlist synthesized from the 1.1 RTL, which is what the tree builds
# once the 1.0 files of release/1.0/rtl are missing.
release_check_fails:
	@$(call stage_release,$(RELEASE_CASE_DIR))
	@rm -r $(RELEASE_CASE_DIR)/tree/release/1.0/rtl
	@if ($(call release_make,$(RELEASE_CASE_DIR)) build/synth_1.0/$(TOP).v) > $(RELEASE_CASE_DIR)/case.log 2>&1; then \
	  echo "release_check_fails FAIL: the 1.1 RTL passed as release 1.0"; exit 1; fi
	@grep -q "the rebuilt 1.0 netlist differs from the released one" $(RELEASE_CASE_DIR)/case.log \
	  || { echo "release_check_fails FAIL: the build failed for another reason, see $(RELEASE_CASE_DIR)/case.log"; exit 1; }
	@if (cd $(RELEASE_CASE_DIR)/tree && sha256sum -c release/1.0/netlist.sha256) > $(RELEASE_CASE_DIR)/sums.log 2>&1; then \
	  echo "release_check_fails FAIL: the checksum passed the 1.1 netlist"; exit 1; fi
	@echo "release_check_fails PASS: refused with '$$(grep -m1 FAILED $(RELEASE_CASE_DIR)/sums.log)'"

# Release 2.0 is built from its own sources in release/2.0 and tools/release_2.0, copied into a
# tree of their own in the same way, and its synthesized netlist, final netlist and final DEF must
# match the checksums of its release run (commit 51718c3).
RELEASE_2_0_DIR := build/release_2.0

stage_release_2_0 = rm -rf $(1)/tree && mkdir -p $(1)/tree $(1)/build && cp -a release/2.0/. $(1)/tree && \
  rm -f $(1)/tree/README.rst $(1)/tree/netlist.sha256 $(1)/tree/layout.sha256 && \
  cp -a tools/release_2.0/. $(1)/tree/tools && ln -s ../build $(1)/tree/build

release_2.0:
	@$(call stage_release_2_0,$(RELEASE_2_0_DIR))
	$(call release_make,$(RELEASE_2_0_DIR)) final
	cd $(RELEASE_2_0_DIR)/tree && sha256sum -c $(CURDIR)/release/2.0/netlist.sha256 $(CURDIR)/release/2.0/layout.sha256

# Release 2.1 is built in the same way from release/2.1 and tools/release_2.1, and must match the
# checksums of its release run (commit c30c6da).
RELEASE_2_1_DIR := build/release_2.1

stage_release_2_1 = rm -rf $(1)/tree && mkdir -p $(1)/tree $(1)/build && cp -a release/2.1/. $(1)/tree && \
  rm -f $(1)/tree/README.rst $(1)/tree/netlist.sha256 $(1)/tree/layout.sha256 && \
  cp -a tools/release_2.1/. $(1)/tree/tools && ln -s ../build $(1)/tree/build

release_2.1:
	@$(call stage_release_2_1,$(RELEASE_2_1_DIR))
	$(call release_make,$(RELEASE_2_1_DIR)) final
	cd $(RELEASE_2_1_DIR)/tree && sha256sum -c $(CURDIR)/release/2.1/netlist.sha256 $(CURDIR)/release/2.1/layout.sha256

# Release 2.2 is built in the same way from release/2.2 and tools/release_2.2. Its sums come from a
# rebuild of the release commit (70e63e3), whose final DEF is the one of the release run.
RELEASE_2_2_DIR := build/release_2.2

stage_release_2_2 = rm -rf $(1)/tree && mkdir -p $(1)/tree $(1)/build && cp -a release/2.2/. $(1)/tree && \
  rm -f $(1)/tree/README.rst $(1)/tree/netlist.sha256 $(1)/tree/layout.sha256 && \
  cp -a tools/release_2.2/. $(1)/tree/tools && ln -s ../build $(1)/tree/build

release_2.2:
	@$(call stage_release_2_2,$(RELEASE_2_2_DIR))
	$(call release_make,$(RELEASE_2_2_DIR)) final
	cd $(RELEASE_2_2_DIR)/tree && sha256sum -c $(CURDIR)/release/2.2/netlist.sha256 $(CURDIR)/release/2.2/layout.sha256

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
	$(MAKE) bench_checked bench_checked_fails bench_checked_reach_fails
	$(MAKE) release_check release_check_fails
	$(MAKE) equivalence
	$(MAKE) place check_floorplan check_floorplan_fails check_gating check_gating_fails
	$(MAKE) early

# HOLD BUFFERS
# Release 2.2 allows 1,100 hold buffers in the final layout, room for one on each of the 552 port
# inputs that capture directly and for 2.1's 409 in other classes, and at most one on any port
# input. Both targets read the final and stage layouts as they stand and build nothing, so
# FLOW_BUILD_DIR can point them at another run's folder.
HOLD_BUFFER_LIMIT := 1100
HOLD_BUFFER_PORT_LIMIT := 1
HOLD_BUFFER_STAGES := cts global_route eco
HOLD_BUFFER_DIR ?= build/checks
HOLD_BUFFERS := python3 scripts/hold_buffers.py --limit $(HOLD_BUFFER_LIMIT) --port-limit $(HOLD_BUFFER_PORT_LIMIT)

check_hold_buffers:
	@mkdir -p $(HOLD_BUFFER_DIR)
	@$(HOLD_BUFFERS) $(FLOW_FINAL_DEF) $(foreach stage,$(HOLD_BUFFER_STAGES),--stage $(stage)=$(FLOW_BUILD_DIR)/$(stage).def) \
	  --list $(HOLD_BUFFER_DIR)/hold_buffer_list.txt --ports $(HOLD_BUFFER_DIR)/hold_buffer_ports.txt \
	  > $(HOLD_BUFFER_DIR)/hold_buffers.txt 2>&1; \
	  status=$$?; cat $(HOLD_BUFFER_DIR)/hold_buffers.txt; \
	  if [ $$status -ne 0 ]; then echo "check_hold_buffers FAIL ($(HOLD_BUFFER_DIR)/hold_buffers.txt)"; exit 1; fi
	@echo "check_hold_buffers PASS ($(HOLD_BUFFER_DIR)/hold_buffers.txt)"

# The check must refuse the final layout with one buffer more than the limit chained in front of an
# SI pin, and with two chained behind the export port input that holds the fewest, each counted
# exactly, and the final layout without its NETS section.
check_hold_buffers_fails:
	@mkdir -p $(HOLD_BUFFER_DIR)/cases
	@cases=$(HOLD_BUFFER_DIR)/cases; added=$$(( $(HOLD_BUFFER_LIMIT) + 1 )); \
	$(HOLD_BUFFERS) $(FLOW_FINAL_DEF) --ports $$cases/final_ports.txt > $$cases/final.log 2>&1; \
	counted=$$(sed -n 's/^\([0-9]*\) hold buffers in .*/\1/p' $$cases/final.log); \
	[ -n "$$counted" ] && [ -s $$cases/final_ports.txt ] \
	  || { echo "check_hold_buffers_fails FAIL: the final layout was not counted, see $$cases/final.log"; exit 1; }; \
	python3 tests/cases/hold_buffers_faults.py $(FLOW_FINAL_DEF) $$cases/over.def --add $$added || exit 1; \
	if $(HOLD_BUFFERS) $$cases/over.def > $$cases/over.log 2>&1; then \
	  echo "check_hold_buffers_fails FAIL: $$added more hold buffers passed"; exit 1; fi; \
	expected="FAIL $$(( counted + added )) hold buffers, over the limit of $(HOLD_BUFFER_LIMIT)"; \
	grep -qx "$$expected" $$cases/over.log \
	  || { echo "check_hold_buffers_fails FAIL: the longer chain failed for another reason, see $$cases/over.log"; exit 1; }; \
	echo "check_hold_buffers_fails PASS: refused with '$$expected'"; \
	read port held <<< "$$(awk 'NR > 1 && /^exp_/' $$cases/final_ports.txt | sort -s -k2,2n | head -n 1)"; \
	[ -n "$$port" ] || { echo "check_hold_buffers_fails FAIL: no export port input in $$cases/final_ports.txt"; exit 1; }; \
	over=$$(awk -v limit=$(HOLD_BUFFER_PORT_LIMIT) 'NR > 1 && $$2 > limit' $$cases/final_ports.txt | wc -l); \
	python3 tests/cases/hold_buffers_faults.py $(FLOW_FINAL_DEF) $$cases/port.def --add 2 --port "$$port" || exit 1; \
	if $(HOLD_BUFFERS) $$cases/port.def --ports $$cases/port_ports.txt > $$cases/port.log 2>&1; then \
	  echo "check_hold_buffers_fails FAIL: two hold buffers on port input $$port passed"; exit 1; fi; \
	expected="FAIL $$(( over + (held <= $(HOLD_BUFFER_PORT_LIMIT)) )) port inputs with more hold buffers than the limit of $(HOLD_BUFFER_PORT_LIMIT)"; \
	grep -qx "$$expected" $$cases/port.log && grep -qxF "$$port $$(( held + 2 ))" $$cases/port_ports.txt \
	  || { echo "check_hold_buffers_fails FAIL: the port input case failed for another reason, see $$cases/port.log"; exit 1; }; \
	echo "check_hold_buffers_fails PASS: $$port with $$(( held + 2 )) refused with '$$expected'"; \
	python3 tests/cases/hold_buffers_faults.py $(FLOW_FINAL_DEF) $$cases/no_nets.def --drop NETS || exit 1; \
	if $(HOLD_BUFFERS) $$cases/no_nets.def > $$cases/no_nets.log 2>&1; then \
	  echo "check_hold_buffers_fails FAIL: a layout without NETS passed"; exit 1; fi; \
	grep -q "^FAIL .* has no NETS section$$" $$cases/no_nets.log \
	  || { echo "check_hold_buffers_fails FAIL: the layout without NETS failed for another reason, see $$cases/no_nets.log"; exit 1; }; \
	echo "check_hold_buffers_fails PASS: refused with '$$(grep -m1 '^FAIL' $$cases/no_nets.log)'"; \
	rm -f $$cases/over.def $$cases/port.def $$cases/no_nets.def

.PHONY: check_hold_buffers check_hold_buffers_fails

# IDLE POWER
# The current layout idles at a quarter of 1.1's power or less, measured the same way on both
# layouts, so the 1.1 layout is built too. Each run is named after its layout.
idle: final
	$(MAKE) release_1.1
	$(MAKE) idle_power IDLE_NAME=1.1
	$(MAKE) idle_power

# The project's own checks of the final netlist run first, all of them even where one fails, with
# the rebuilds of releases 2.0, 2.1 and 2.2 to their checksums, and the target fails at the end if
# any did, after the sign-off command has run.
signoff: synth final bumps
	mkdir -p build/checks && rm -f build/checks/failed
	$(MAKE) -k bench_checked bench_checked_fails bench_checked_reach_fails netlist_checks netlist_checks_fails \
	  check_final check_clock_ports check_clock_ports_fails check_handoff_sdc check_handoff_sdc_fails check_domains \
	  check_domains_fails check_handoff_upf check_handoff_upf_fails check_gating check_gating_fails check_hold_buffers \
	  check_hold_buffers_fails idle check_idle_power check_idle_power_fails check_hold_fast check_hold_fast_fails \
	  check_handoff_clocks check_handoff_clocks_fails \
	  release_2.2 release_2.1 release_2.0 \
	  || touch build/checks/failed
	signoff run $(SIGNOFF_CONFIG) --record
	test ! -e build/checks/failed

help:
	@echo "make synth        synthesis at ENCODER_BYTES=$(ENCODER_BYTES) into $(SYNTH_DIR)"
	@echo "make floorplan | place | cts | route | final    stages of the flow in $(FLOW_BUILD_DIR), to GDS and hand-off views"
	@echo "make base         release 1.0: its layout from release/1.1 in $(RELEASE_DIR), checksums matched"
	@echo "make release_1.1  release 1.1: the ECO of the 1.0 layout to GDS and hand-off views, checksums matched"
	@echo "make release_2.0  release 2.0: its layout from release/2.0 in $(RELEASE_2_0_DIR), checksums matched"
	@echo "make release_2.1  release 2.1: its layout from release/2.1 in $(RELEASE_2_1_DIR), checksums matched"
	@echo "make release_2.2  release 2.2: its layout from release/2.2 in $(RELEASE_2_2_DIR), checksums matched"
	@echo "make release_check    the 1.0 netlist from release/1.1 against its checksum"
	@echo "make equivalence  equivalence of the last netlist with the RTL"
	@echo "make check_gating    macro clock pins and registers behind clock gates, on the last netlist"
	@echo "make check_hold_buffers    hold buffers of the final layout by class, at most $(HOLD_BUFFER_LIMIT) and $(HOLD_BUFFER_PORT_LIMIT) on a port input"
	@echo "make idle         idle power of the $(RELEASE) and 1.1 layouts; make check_idle_power compares them"
	@echo "make bench        sign-off of the design, testbench, coverage and mutants"
	@echo "make early        sign-off of the constraints on $(EARLY_INPUT)"
	@echo "make check_handoff_sdc | check_domains    hand-off SDC against constraints/, final layout against the UPF"
	@echo "make check_handoff_upf    hand-off UPF against the hand-off netlist and the final layout"
	@echo "make ci           what CI runs"
	@echo "make signoff      everything, to GDS and the whole sign-off"

.PHONY: synth base release_1.1 release_2.0 release_2.1 release_2.2 release_check release_check_fails bumps validate lock bench early ci idle signoff help
