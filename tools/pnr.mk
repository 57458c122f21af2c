# Place and route runs in laypnr, which takes OpenROAD's Tcl. Its thread count
# is pinned, so that runs repeat and share the machine.
LAYPNR := laypnr -threads 8 -no_splash -exit

$(FLOW_BUILD_DIR)/%.odb: $(FLOW_BUILD_DIR)/%.inputs
	SYNTH_NETLIST=$(FLOW_NETLIST) $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/$*.log flow/$(or $($*_SCRIPT),$*.tcl)

$(FLOW_BUILD_DIR)/reports/%_rc.rpt: $(FLOW_BUILD_DIR)/%_rc.spef flow/report_rc.tcl flow/closure.tcl $(SDC_FLOW)
	REPORT_STAGE=$* $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/report_$*_rc.log flow/report_rc.tcl

$(FLOW_BUILD_DIR)/reports/detail_place_func.rpt: $(FLOW_BUILD_DIR)/timing_func.inputs | $(FLOW_BUILD_DIR)/detail_place.odb
	FLOW_STAGE=detail_place FLOW_MODE=func SDC_FILE=$(SDC_FUNC) \
	  $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/timing_func.log flow/report_timing.tcl

$(FLOW_BUILD_DIR)/reports/detail_place_dcc_off.rpt: $(FLOW_BUILD_DIR)/timing_dcc_off.inputs | $(FLOW_BUILD_DIR)/detail_place.odb
	FLOW_STAGE=detail_place FLOW_MODE=dcc_off SDC_FILE=$(SDC_DCC_OFF) \
	  $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/timing_dcc_off.log flow/report_timing.tcl

$(FLOW_BUILD_DIR)/ir/summary.rpt: $(FLOW_BUILD_DIR)/ir.inputs | $(FLOW_BUILD_DIR)/detail_place.odb
	FLOW_STAGE=detail_place $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/ir.log flow/ir.tcl

# Each corner's timing view comes from a session of its own, on that corner's
# hand-off SPEF.
$(HANDOFF_DIR)/gbuffer_writer_%.lib: $(FLOW_BUILD_DIR)/final.odb $(HANDOFF_DIR)/gbuffer_writer_%.spef $(HANDOFF_SDC_DIR)/func.sdc \
  flow/handoff.tcl
	@mkdir -p $(dir $@)
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC_DIR)/func.sdc \
	  $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/handoff_$*.log flow/handoff.tcl

$(HANDOFF_DIR)/gbuffer_writer.lef: $(FLOW_BUILD_DIR)/final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/abstract.log flow/abstract.tcl

# The hand-off UPF is written from the final database, which the hand-off
# netlist is written from too, so that it names that netlist's cells.
$(HANDOFF_DIR)/gbuffer_writer.upf: $(FLOW_BUILD_DIR)/final.odb $(FLOW_BUILD_DIR)/final.v scripts/handoff_upf.tcl \
  upf/gbuffer_writer.upf
	@mkdir -p $(dir $@)
	UPF_NETLIST=$(FLOW_BUILD_DIR)/final.v UPF_OUT=$@ $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/handoff_upf.log scripts/handoff_upf.tcl

# Clock arrival at the port registers against the mean, and clock slew at TT,
# on the final layout in every mode and corner, and at SS on the clock tree
# stage, where the port registers get their arrivals. At SS the release
# target of 30 ps applies.
CLOCK_PORT_MODES := func dcc_off shift
CLOCK_PORT_CORNERS := SS TT FF
CLOCK_PORT_DIR := $(FLOW_BUILD_DIR)/checks
CLOCK_PORT_SPEF = $(HANDOFF_DIR)/gbuffer_writer_$(1).spef
CLOCK_PORT_TARGET := 30

.PHONY: check_clock_ports check_clock_ports_fails
check_clock_ports: $(FLOW_BUILD_DIR)/cts.odb $(foreach corner,$(CLOCK_PORT_CORNERS),$(call CLOCK_PORT_SPEF,$(corner)))
	@mkdir -p $(CLOCK_PORT_DIR)
	@for mode in $(CLOCK_PORT_MODES); do for run in cts:SS final:SS final:TT final:FF; do \
	  stage=$${run%:*}; corner=$${run#*:}; log=$(CLOCK_PORT_DIR)/clock_ports_$${stage}_$${mode}_$$corner.log; \
	  if ! CHECK_STAGE=$$stage CHECK_CORNER=$$corner CHECK_TARGET=$(CLOCK_PORT_TARGET) \
	    CHECK_SPEF=$(HANDOFF_DIR)/gbuffer_writer_$$corner.spef CHECK_SDC=constraints/$$mode.sdc \
	    $(LAYPNR) scripts/clock_ports.tcl > $$log 2>&1; then \
	    grep -E "^(FAIL|Error)" $$log; echo "check_clock_ports FAIL: $$mode at $$corner on the $$stage layout, see $$log"; exit 1; fi; \
	  echo "$$mode: $$(grep -E '^(cts|final) corner' $$log | paste -sd ' ')"; done; done
	@echo "check_clock_ports PASS"

# The check must refuse an export-port register clocked 80 ps late, and one
# 50 ps late against the release target.
check_clock_ports_fails: $(call CLOCK_PORT_SPEF,SS)
	@mkdir -p $(CLOCK_PORT_DIR)
	@log=$(CLOCK_PORT_DIR)/clock_ports_late_register.log; \
	if CHECK_CASE=tests/cases/clock_ports_late_register.tcl CHECK_CORNER=SS CHECK_SPEF=$(call CLOCK_PORT_SPEF,SS) \
	  CHECK_SDC=constraints/func.sdc $(LAYPNR) scripts/clock_ports.tcl > $$log 2>&1; then \
	  echo "check_clock_ports_fails FAIL: a register clocked 80 ps late passed"; exit 1; fi; \
	if ! grep -q "^FAIL port register u_intake.capture_data\[5\]" $$log; then \
	  echo "check_clock_ports_fails FAIL: the check failed for another reason, see $$log"; exit 1; fi; \
	echo "check_clock_ports_fails PASS: refused with '$$(grep -m1 '^FAIL' $$log)'"
	@log=$(CLOCK_PORT_DIR)/clock_ports_target_register.log; \
	if CHECK_CASE=tests/cases/clock_ports_target_register.tcl CHECK_CORNER=SS CHECK_TARGET=$(CLOCK_PORT_TARGET) \
	  CHECK_SPEF=$(call CLOCK_PORT_SPEF,SS) CHECK_SDC=constraints/func.sdc $(LAYPNR) scripts/clock_ports.tcl > $$log 2>&1; then \
	  echo "check_clock_ports_fails FAIL: a register clocked 50 ps late passed the target of $(CLOCK_PORT_TARGET) ps"; exit 1; fi; \
	if ! grep -q "^FAIL port register u_intake.capture_data\[5\].* over $(CLOCK_PORT_TARGET).0 ps" $$log; then \
	  echo "check_clock_ports_fails FAIL: the target case failed for another reason, see $$log"; exit 1; fi; \
	echo "check_clock_ports_fails PASS: refused with '$$(grep -m1 '^FAIL' $$log)'"

# FLOORPLAN CHECKS
# Placed and final layouts against the floorplan and scan targets. The placed
# layout carries the chains of the placement-stage stitch, and the final one
# those of the clock tree stage.
check_floorplan: $(FLOW_BUILD_DIR)/detail_place.odb
	CHECK_DEF=$(FLOW_BUILD_DIR)/detail_place.def CHECK_CHAINS=$(FLOW_BUILD_DIR)/scan_chains_placed.txt \
	  $(LAYPNR) scripts/check_floorplan.tcl

# The same targets hold for the routed layout, with the tree's and repair's
# cells in their domains.
check_final: $(FLOW_BUILD_DIR)/final.odb
	CHECK_DEF=$(FLOW_FINAL_DEF) CHECK_CHAINS=$(FLOW_BUILD_DIR)/scan_chains.txt $(LAYPNR) scripts/check_floorplan.tcl

# The check must refuse a layout with one tile bank flipped, a clock gate with
# its test enable tied low and a chain order file with two flops swapped.
check_floorplan_fails: $(FLOW_BUILD_DIR)/detail_place.odb
	mkdir -p $(FLOW_BUILD_DIR)/cases
	CHECK_DEF=$(FLOW_BUILD_DIR)/detail_place.def CASE_DEF=$(FLOW_BUILD_DIR)/cases/flipped_macro.def \
	  $(LAYPNR) tests/cases/check_floorplan_flipped_macro.tcl
	if CHECK_DEF=$(FLOW_BUILD_DIR)/cases/flipped_macro.def CHECK_CHAINS=$(FLOW_BUILD_DIR)/scan_chains_placed.txt \
	  $(LAYPNR) scripts/check_floorplan.tcl > $(FLOW_BUILD_DIR)/cases/flipped_macro.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi
	grep "FAIL macro .* is placed MX" $(FLOW_BUILD_DIR)/cases/flipped_macro.log
	CHECK_DEF=$(FLOW_BUILD_DIR)/detail_place.def CASE_DEF=$(FLOW_BUILD_DIR)/cases/tied_gate.def \
	  $(LAYPNR) tests/cases/check_floorplan_tied_gate.tcl
	if CHECK_DEF=$(FLOW_BUILD_DIR)/cases/tied_gate.def CHECK_CHAINS=$(FLOW_BUILD_DIR)/scan_chains_placed.txt \
	  $(LAYPNR) scripts/check_floorplan.tcl > $(FLOW_BUILD_DIR)/cases/tied_gate.log 2>&1; then \
	  echo "check_floorplan passed a clock gate with its test enable tied low"; exit 1; fi
	grep "FAIL clock gate .* takes its test enable from a tie" $(FLOW_BUILD_DIR)/cases/tied_gate.log
	python3 tests/cases/check_floorplan_swapped_flops.py --chain 3 --position 1000 \
	  $(FLOW_BUILD_DIR)/scan_chains_placed.txt $(FLOW_BUILD_DIR)/cases/swapped_flops.txt
	if CHECK_DEF=$(FLOW_BUILD_DIR)/detail_place.def CHECK_CHAINS=$(FLOW_BUILD_DIR)/cases/swapped_flops.txt \
	  $(LAYPNR) scripts/check_floorplan.tcl > $(FLOW_BUILD_DIR)/cases/swapped_flops.log 2>&1; then \
	  echo "check_floorplan passed a chain order file with two flops swapped"; exit 1; fi
	grep "FAIL chain 3: flop 1000 is .* in the layout and .* in the chain order file" $(FLOW_BUILD_DIR)/cases/swapped_flops.log

# PLACEMENT FIGURES
# Wire length, the export capture flops' distance from their pins and the
# density map of the placed and the final layout.
.PHONY: placement_report
placement_report: $(FLOW_BUILD_DIR)/final.odb
	@mkdir -p $(FLOW_BUILD_DIR)/reports
	@for stage in detail_place final; do \
	  REPORT_DEF=$(FLOW_BUILD_DIR)/$$stage.def REPORT_CSV=$(FLOW_BUILD_DIR)/reports/density_$$stage.csv \
	    $(LAYPNR) scripts/placement_report.tcl > $(FLOW_BUILD_DIR)/reports/placement_$$stage.log 2>&1 || exit 1; \
	  grep -E '^(wire|capture|density)' $(FLOW_BUILD_DIR)/reports/placement_$$stage.log | sed "s/^/$$stage: /"; done

# Each mode's constraints resolved at one corner, from a session of its own.
# The stem is the mode and the corner, as in dcc_off_SS.
$(HANDOFF_DIR)/sdc/%.sdc: $(FLOW_BUILD_DIR)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gbuffer_writer_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) constraints/clock.sdc constraints/ports.sdc flow/handoff_sdc.tcl
	@mkdir -p $(dir $@) $(FLOW_BUILD_DIR)/logs
	stem=$*; HANDOFF_MODE=$${stem%_*} HANDOFF_CORNER=$${stem##*_} \
	  $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/handoff_sdc_$*.log flow/handoff_sdc.tcl

# The hand-off constraints must stand alone and time the final layout as the
# constraints of constraints/ do, within 1 ps, in every mode and corner.
HANDOFF_SDC_CHECK_DIR = $(FLOW_BUILD_DIR)/checks/handoff_sdc
SDC_SLACK = CHECK_CORNER=$(1) CHECK_SPEF=$(HANDOFF_DIR)/gbuffer_writer_$(1).spef CHECK_SDC=$(2) CHECK_SLACKS=$(3) \
  $(LAYPNR) scripts/sdc_slack.tcl

.PHONY: check_handoff_sdc check_handoff_sdc_fails
check_handoff_sdc: $(HANDOFF_SDC_VIEWS)
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	@rm -f $(HANDOFF_SDC_CHECK_DIR)/failed
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  run=$(HANDOFF_SDC_CHECK_DIR)/$${mode}_$$corner; \
	  if ! $(call SDC_SLACK,$$corner,constraints/$$mode.sdc,$$run.constraints.txt) > $$run.constraints.log 2>&1; then \
	    grep -E "^(FAIL|Error)" $$run.constraints.log; \
	    echo "FAIL $$mode $$corner: timing with constraints/$$mode.sdc did not finish, see $$run.constraints.log"; \
	    touch $(HANDOFF_SDC_CHECK_DIR)/failed; continue; fi; \
	  if ! CHECK_STANDALONE=1 $(call SDC_SLACK,$$corner,$(HANDOFF_DIR)/sdc/$${mode}_$$corner.sdc,$$run.handoff.txt) \
	    > $$run.handoff.log 2>&1; then \
	    grep -E "^(FAIL|Error)" $$run.handoff.log; \
	    echo "FAIL $$mode $$corner: timing with the hand-off file did not finish, see $$run.handoff.log"; \
	    touch $(HANDOFF_SDC_CHECK_DIR)/failed; continue; fi; \
	  python3 scripts/compare_slacks.py "$$mode $$corner" $$run.constraints.txt $$run.handoff.txt \
	    || touch $(HANDOFF_SDC_CHECK_DIR)/failed; \
	done; done
	@if [ -e $(HANDOFF_SDC_CHECK_DIR)/failed ]; then echo "check_handoff_sdc FAIL"; exit 1; fi
	@echo "check_handoff_sdc PASS"

# The check must refuse a hand-off file whose write-port output budget is
# 10 ps over, one that sources the helper, and one whose port delays count
# from a register behind a clock gate (a BIST address flop).
HANDOFF_GATED_REFERENCE := u_bist.bist_addr[0]$$_SDFFE_PP0P_/CLK
check_handoff_sdc_fails: $(HANDOFF_DIR)/sdc/func_SS.sdc
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)/cases
	@cases=$(HANDOFF_SDC_CHECK_DIR)/cases; \
	python3 tests/cases/handoff_sdc_write_budget.py $< $$cases/func_SS_write_budget.sdc || exit 1; \
	$(call SDC_SLACK,SS,constraints/func.sdc,$$cases/constraints.txt) > $$cases/constraints.log 2>&1 \
	  || { echo "check_handoff_sdc_fails FAIL: timing with constraints/func.sdc did not finish"; exit 1; }; \
	CHECK_STANDALONE=1 $(call SDC_SLACK,SS,$$cases/func_SS_write_budget.sdc,$$cases/write_budget.txt) \
	  > $$cases/write_budget.log 2>&1 \
	  || { echo "check_handoff_sdc_fails FAIL: timing with the changed file did not finish"; exit 1; }; \
	if python3 scripts/compare_slacks.py "func SS" $$cases/constraints.txt $$cases/write_budget.txt > $$cases/compare.log; then \
	  echo "check_handoff_sdc_fails FAIL: a write budget 10 ps over passed"; exit 1; fi; \
	if ! grep -q "^FAIL func SS: port l2w_.* setup slack" $$cases/compare.log; then \
	  echo "check_handoff_sdc_fails FAIL: the check failed for another reason, see $$cases/compare.log"; exit 1; fi; \
	if CHECK_STANDALONE=1 $(call SDC_SLACK,SS,constraints/ports.sdc,$$cases/sourced.txt) > $$cases/sourced.log 2>&1; then \
	  echo "check_handoff_sdc_fails FAIL: a file that sources the helper passed"; exit 1; fi; \
	if ! grep -q "^FAIL constraints/ports.sdc sources another file" $$cases/sourced.log; then \
	  echo "check_handoff_sdc_fails FAIL: the file that sources the helper failed for another reason, see $$cases/sourced.log"; exit 1; fi; \
	python3 tests/cases/handoff_sdc_gated_reference.py $< $$cases/func_SS_gated_reference.sdc '$(HANDOFF_GATED_REFERENCE)' \
	  || exit 1; \
	if CHECK_STANDALONE=1 $(call SDC_SLACK,SS,$$cases/func_SS_gated_reference.sdc,$$cases/gated_reference.txt) \
	  > $$cases/gated_reference.log 2>&1; then \
	  echo "check_handoff_sdc_fails FAIL: a reference pin behind a clock gate passed"; exit 1; fi; \
	if ! grep -q "^FAIL .*: reference pin .* is clocked through clock gate " $$cases/gated_reference.log; then \
	  echo "check_handoff_sdc_fails FAIL: the gated reference pin failed for another reason, see $$cases/gated_reference.log"; \
	  exit 1; fi; \
	echo "check_handoff_sdc_fails PASS: refused with '$$(grep -m1 '^FAIL func SS: port' $$cases/compare.log)'"; \
	echo "check_handoff_sdc_fails PASS: refused with '$$(grep -m1 '^FAIL' $$cases/sourced.log)'"; \
	echo "check_handoff_sdc_fails PASS: refused with '$$(grep -m1 '^FAIL' $$cases/gated_reference.log)'"

# The final layout against the UPF: domains, region, supply pins and clamps.
DOMAIN_CHECK_DIR = $(FLOW_BUILD_DIR)/checks

.PHONY: check_domains check_domains_fails
check_domains: $(FLOW_BUILD_DIR)/final.odb
	@mkdir -p $(DOMAIN_CHECK_DIR)
	@if ! $(LAYPNR) scripts/check_domains.tcl > $(DOMAIN_CHECK_DIR)/domains.log 2>&1; then \
	  grep -E "^(FAIL|Error)" $(DOMAIN_CHECK_DIR)/domains.log; echo "check_domains FAIL, see $(DOMAIN_CHECK_DIR)/domains.log"; exit 1; fi
	@grep -E "^(UPF|ok)" $(DOMAIN_CHECK_DIR)/domains.log
	@echo "check_domains PASS"

# The check must refuse a region cell on VDD, an intake cell on VDD_DCC and a
# bypassed clamp.
check_domains_fails: $(FLOW_BUILD_DIR)/final.odb
	@mkdir -p $(DOMAIN_CHECK_DIR)
	@log=$(DOMAIN_CHECK_DIR)/domains_swapped_supply.log; \
	if CHECK_CASE=tests/cases/check_domains_swapped_supply.tcl $(LAYPNR) scripts/check_domains.tcl > $$log 2>&1; then \
	  echo "check_domains_fails FAIL: swapped supplies and a bypassed clamp passed"; exit 1; fi; \
	for pattern in "^FAIL u_dcc\..* of PD_DCC has VDD on VDD," "^FAIL u_intake\..* of PD_TOP has VDD on VDD_DCC," \
	  "^FAIL .* of PD_DCC reaches u_.* of PD_TOP without a clamp"; do \
	  if ! grep -q "$$pattern" $$log; then \
	    echo "check_domains_fails FAIL: no line matches '$$pattern', see $$log"; exit 1; fi; done; \
	grep "^FAIL" $$log; \
	echo "check_domains_fails PASS"

# HOLD AT FF
# The final layout at FF alone, on sign-off's extraction, with the register
# that port delays count from picked at FF. Hold and setup by endpoint class
# go to reports/final_fast.rpt, and negative hold fails.
.PHONY: check_hold_fast check_hold_fast_fails
check_hold_fast: $(FLOW_BUILD_DIR)/final_rc.spef
	@mkdir -p $(FLOW_BUILD_DIR)/logs
	@log=$(FLOW_BUILD_DIR)/logs/hold_fast.log; \
	if ! $(LAYPNR) flow/report_hold_fast.tcl > $$log 2>&1; then \
	  grep -E "^(HOLD|FAIL|Error)" $$log; echo "check_hold_fast FAIL, see $$log"; exit 1; fi; \
	grep -E "^(HOLD|PASS)" $$log; \
	echo "check_hold_fast PASS ($(FLOW_BUILD_DIR)/reports/final_fast.rpt)"

# The check must refuse the final layout with the hold cells in front of one
# export capture register bypassed.
check_hold_fast_fails: $(FLOW_BUILD_DIR)/final_rc.spef
	@mkdir -p $(FLOW_BUILD_DIR)/cases
	@log=$(FLOW_BUILD_DIR)/cases/hold_fast_bypassed_buffers.log; \
	if HOLD_CASE=tests/cases/hold_fast_bypassed_buffers.tcl HOLD_REPORT=$(FLOW_BUILD_DIR)/cases/hold_fast_bypassed_buffers \
	  $(LAYPNR) flow/report_hold_fast.tcl > $$log 2>&1; then \
	  echo "check_hold_fast_fails FAIL: bypassed hold cells passed"; exit 1; fi; \
	if ! grep -q '^FAIL hold at FF: worst -[0-9.]* ps at u_intake.capture_data\[5\]' $$log; then \
	  echo "check_hold_fast_fails FAIL: the check failed for another reason, see $$log"; exit 1; fi; \
	echo "check_hold_fast_fails PASS: refused with '$$(grep -m1 '^FAIL' $$log)'"
