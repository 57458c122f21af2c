# IDLE POWER
# The final netlist idles in poppy after a reset and a FLUSH, and laypnr reports the power of the
# final layout at TT on that run's activity. Macros count with their Liberty power alone.
# The run is named after the layout measured, by default the current release (RELEASE in the
# Makefile). IDLE_NAME=1.1 takes the layout that make release_1.1 builds, and IDLE_NETLIST, IDLE_ODB
# and IDLE_SPEF can name another copy.
POWER_DIR := build/power
IDLE_NAME ?= $(or $(RELEASE),$(error RELEASE names no current layout, so the idle run has no name))
IDLE_NETLIST ?= $(if $(filter 1.1,$(IDLE_NAME)),$(or $(RELEASE_DIR),build/release_1.1)/build/eco,$(FLOW_BUILD_DIR))/final.v
IDLE_ODB ?= $(IDLE_NETLIST:.v=.odb)
IDLE_SPEF ?= $(IDLE_NETLIST:.v=.spef)
IDLE_RUN = $(POWER_DIR)/idle_$(IDLE_NAME)

# The current layout must idle at a quarter of 1.1 or less.
IDLE_REFERENCE ?= $(POWER_DIR)/idle_1.1.txt
IDLE_SHARE_MAX := 0.25

.PHONY: idle_power check_idle_power check_idle_power_fails

idle_power: $(CHECK_CELLS)
	@for file in $(IDLE_NETLIST) $(IDLE_ODB) $(IDLE_SPEF); do \
	  test -f $$file || { echo "idle_power FAIL: $$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	@rm -f $(IDLE_RUN).txt $(IDLE_RUN).vcd
	@timeout 900 poppy sim $(CHECK_CELLS) $(CHECK_MACROS) $(IDLE_NETLIST) tb/idle_tb.sv +incdir+tests \
	  --top idle_tb --seed 1 -nospecify --threads 4 -initreg random:1 +vcd=$(IDLE_RUN).vcd \
	  > $(IDLE_RUN).sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^NETLIST IDLE PASS' $(IDLE_RUN).sim.log; then \
	    echo "idle_power FAIL: the idle run ended with exit $$status and no pass line, see $(IDLE_RUN).sim.log"; exit 1; fi
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "idle_from_ps" {print $$3}' $(IDLE_RUN).sim.log); \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "idle_to_ps" {print $$3}' $(IDLE_RUN).sim.log); \
	  IDLE_ODB=$(IDLE_ODB) IDLE_SPEF=$(IDLE_SPEF) IDLE_VCD=$(IDLE_RUN).vcd IDLE_FROM_PS=$$from IDLE_TO_PS=$$to \
	  IDLE_REPORT=$(IDLE_RUN).txt laypnr -threads 4 -no_splash -exit tools/idle_power.tcl > $(IDLE_RUN).log 2>&1 \
	  && grep -q '^SCRIPT FINISHED' $(IDLE_RUN).log \
	  || { grep -E '^(FAIL|Error)' $(IDLE_RUN).log; echo "idle_power FAIL: see $(IDLE_RUN).log"; rm -f $(IDLE_RUN).txt; exit 1; }
	@echo "idle_power $(IDLE_NAME): $$(grep -m1 '^idle power' $(IDLE_RUN).log) ($(IDLE_RUN).txt)"

# Compares the figures of two reports, so that a missing or unread one fails.
idle_share = awk -v limit=$(IDLE_SHARE_MAX) ' \
	FNR == 1 { file++ } \
	$$1 == "idle_total_mw" { power[file] = $$2 } \
	END { \
	  if (!(1 in power) || !(2 in power) || power[2] <= 0) { print "FAIL: no idle_total_mw in $(1) or $(2)"; exit 1 } \
	  share = power[1] / power[2]; \
	  verdict = share <= limit ? "PASS" : "FAIL"; \
	  printf "%s: idle %.3f mW is %.1f%% of %.3f mW (at most %.0f%%)\n", verdict, power[1], 100 * share, power[2], 100 * limit; \
	  exit verdict == "FAIL" }' $(1) $(2)

check_idle_power:
	@test -f $(IDLE_REFERENCE) || { echo "check_idle_power FAIL: $(IDLE_REFERENCE) is missing (make idle_power IDLE_NAME=1.1)"; exit 1; }
	@test -f $(IDLE_RUN).txt || { echo "check_idle_power FAIL: $(IDLE_RUN).txt is missing (make idle_power)"; exit 1; }
	@$(call idle_share,$(IDLE_RUN).txt,$(IDLE_REFERENCE)) | sed 's/^/check_idle_power /'; exit $${PIPESTATUS[0]}

# 1.1 against itself must fail.
check_idle_power_fails:
	@test -f $(IDLE_REFERENCE) || { echo "check_idle_power_fails FAIL: $(IDLE_REFERENCE) is missing (make idle_power IDLE_NAME=1.1)"; exit 1; }
	@if $(call idle_share,$(IDLE_REFERENCE),$(IDLE_REFERENCE)) > $(POWER_DIR)/check_idle_power_fails.log; then \
	  echo "check_idle_power_fails FAIL: 1.1 passed against itself"; exit 1; fi
	@grep -q '^FAIL: idle .* is 100.0% of' $(POWER_DIR)/check_idle_power_fails.log \
	  || { echo "check_idle_power_fails FAIL: see $(POWER_DIR)/check_idle_power_fails.log"; exit 1; }
	@echo "check_idle_power_fails PASS: refused with '$$(cat $(POWER_DIR)/check_idle_power_fails.log)'"

# CLOCK GATING
# Every macro clock pin behind a gate on its own access enable, 85% of the registers gated, and a
# reason for every group that is not. The newest netlist of the layout is read, else synthesis'.
GATING_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD_DIR)/final.v $(FLOW_BUILD_DIR)/detail_place.v) $(SYNTH_NETLIST))
GATING_LIBERTY := $(foreach pattern,asap7sc7p5t_*_RVT_TT_nldm_2*.lib* fakeregfile_128x64.lib fakeram7_256x32.lib \
  fakeram7_64x256.lib fakeram7_64x28.lib,--liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(pattern)')
GATING_REASONS := scripts/gating_reasons.tsv
GATING_REPORT = python3 -B scripts/gating_report.py $(1) $(GATING_LIBERTY) --reasons $(or $(2),$(GATING_REASONS))

.PHONY: check_gating check_gating_fails

check_gating:
	@test -f $(GATING_NETLIST) || { echo "check_gating FAIL: $(GATING_NETLIST) is missing"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@$(call GATING_REPORT,$(GATING_NETLIST)) --report $(POWER_DIR)/ungated_groups.txt > $(POWER_DIR)/check_gating.log 2>&1; \
	  status=$$?; grep -E '^(macro clock|registers behind|  under|ungated groups)' $(POWER_DIR)/check_gating.log; \
	  echo "check_gating $$(tail -n 1 $(POWER_DIR)/check_gating.log) ($(GATING_NETLIST), $(POWER_DIR)/check_gating.log)"; exit $$status

# Bank 3's write clock taken from ahead of its gate, the inferred gates turned into buffers, the
# reasons without the power sequencer's row, and capture_valid, which loads in every cycle, listed
# under a small enable.
check_gating_fails:
	@test -f $(GATING_NETLIST) || { echo "check_gating_fails FAIL: $(GATING_NETLIST) is missing"; exit 1; }
	@mkdir -p $(POWER_DIR)/cases
	@for case in bypass-macro-gate:'^FAIL: macro pin u_tile.u_bank3.u_macro/wclk: driven by' \
	  strip-gates:'^FAIL: [0-9]+ of [0-9]+ registers .* behind a clock gate, under 85%'; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(POWER_DIR)/cases/$$name.log; \
	  python3 -B tests/cases/gating_faults.py $$name $(GATING_NETLIST) $(POWER_DIR)/cases/$$name.v > $$log.case 2>&1 \
	    || { echo "check_gating_fails FAIL: $$(tail -n 1 $$log.case)"; exit 1; }; \
	  if $(call GATING_REPORT,$(POWER_DIR)/cases/$$name.v) > $$log 2>&1; then \
	    echo "check_gating_fails FAIL: the $$name case passed"; exit 1; fi; \
	  grep -q -E "$$expected" $$log || { echo "check_gating_fails FAIL: the $$name case failed for another reason, see $$log"; exit 1; }; \
	  echo "check_gating_fails PASS: $$name refused with '$$(grep -m1 -E "$$expected" $$log)'"; done
	@grep -v 'u_sequencer' $(GATING_REASONS) > $(POWER_DIR)/cases/reasons_without_sequencer.tsv
	@log=$(POWER_DIR)/cases/reasons_without_sequencer.log; \
	  if $(call GATING_REPORT,$(GATING_NETLIST),$(POWER_DIR)/cases/reasons_without_sequencer.tsv) > $$log 2>&1; then \
	    echo "check_gating_fails FAIL: the table without the sequencer's row passed"; exit 1; fi; \
	  grep -q -E '^FAIL: ungated group u_sequencer\..* has no reason' $$log \
	    || { echo "check_gating_fails FAIL: the table without the sequencer's row failed for another reason, see $$log"; exit 1; }; \
	  echo "check_gating_fails PASS: reasons-without-sequencer refused with '$$(grep -m1 '^FAIL: ungated group u_sequencer' $$log)'"
	@sed 's/^every_cycle\tu_intake\.capture_valid\t/small_enable\tu_intake.capture_valid\t/' $(GATING_REASONS) > $(POWER_DIR)/cases/reasons_small_enable.tsv
	@log=$(POWER_DIR)/cases/reasons_small_enable.log; \
	  if $(call GATING_REPORT,$(GATING_NETLIST),$(POWER_DIR)/cases/reasons_small_enable.tsv) > $$log 2>&1; then \
	    echo "check_gating_fails FAIL: the table with capture_valid under a small enable passed"; exit 1; fi; \
	  grep -q -E '^FAIL: ungated group u_intake.capture_valid is listed as holding under a small enable' $$log \
	    || { echo "check_gating_fails FAIL: the table with capture_valid under a small enable failed for another reason, see $$log"; exit 1; }; \
	  echo "check_gating_fails PASS: reasons-small-enable refused with '$$(grep -m1 '^FAIL: ungated group u_intake.capture_valid' $$log)'"
