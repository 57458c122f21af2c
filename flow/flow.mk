FLOW_BUILD_DIR ?= build/flow
SYNTH_NETLIST ?= build/synth/gbuffer_writer.v
FLOW_NETLIST ?= $(SYNTH_NETLIST)
SDC_FUNC ?= constraints/func.sdc
SDC_DCC_OFF ?= constraints/dcc_off.sdc
SDC_FLOW ?= constraints/flow.sdc
LIMITS_FILE ?= signoff/gbuffer_writer.limits.toml
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_BUILD_DIR SYNTH_NETLIST SDC_FUNC SDC_DCC_OFF SDC_FLOW LIMITS_FILE

# STAGES
# Each stage reads the one before it. A stage reruns when the content of its
# script, of its other inputs or of any earlier stage's inputs changes: the
# .inputs file is rewritten only when its sums differ, and the layout of the
# stage before is an order-only prerequisite.
FLOW_STAGES := floorplan macros region pins tapcell pdn scan_swap global_place scan_stitch clock_gates \
  spares detail_place cts global_route detail_route eco fill final
fill_INPUTS := flow/fill.tcl $(FLOW_BUILD_DIR)/eco.inputs

floorplan_INPUTS := flow/setup.tcl flow/floorplan.tcl $(FLOW_NETLIST)
macros_INPUTS := flow/macros.tcl $(FLOW_BUILD_DIR)/floorplan.inputs
region_INPUTS := flow/region.tcl $(FLOW_BUILD_DIR)/macros.inputs
pins_INPUTS := flow/pins.tcl $(FLOW_BUILD_DIR)/region.inputs
tapcell_INPUTS := flow/tapcell.tcl $(FLOW_BUILD_DIR)/pins.inputs
pdn_INPUTS := flow/pdn.tcl $(FLOW_BUILD_DIR)/tapcell.inputs
scan_swap_INPUTS := flow/scan_swap.tcl $(FLOW_BUILD_DIR)/pdn.inputs
global_place_INPUTS := flow/global_place.tcl $(SDC_FUNC) $(FLOW_BUILD_DIR)/scan_swap.inputs
scan_stitch_INPUTS := flow/scan_stitch.tcl $(FLOW_BUILD_DIR)/global_place.inputs
clock_gates_INPUTS := flow/clock_gates.tcl $(FLOW_BUILD_DIR)/scan_stitch.inputs
spares_INPUTS := flow/spares.tcl $(FLOW_BUILD_DIR)/clock_gates.inputs
detail_place_INPUTS := flow/detail_place.tcl $(SDC_FUNC) $(FLOW_BUILD_DIR)/spares.inputs
cts_INPUTS := flow/cts.tcl flow/closure.tcl flow/scan_restitch.tcl flow/port_clocks.tcl $(SDC_FLOW) constraints/clock.sdc constraints/ports.sdc $(FLOW_BUILD_DIR)/detail_place.inputs
global_route_INPUTS := flow/global_route.tcl $(FLOW_BUILD_DIR)/cts.inputs
detail_route_INPUTS := flow/detail_route.tcl $(FLOW_BUILD_DIR)/global_route.inputs
eco_INPUTS := flow/eco.tcl flow/port_clocks.tcl flow/extract.tcl $(FLOW_BUILD_DIR)/detail_route.inputs
final_INPUTS := flow/final.tcl $(FLOW_BUILD_DIR)/fill.inputs
timing_func_INPUTS := flow/report_timing.tcl $(SDC_FUNC) $(FLOW_BUILD_DIR)/detail_place.inputs
timing_dcc_off_INPUTS := flow/report_timing.tcl $(SDC_DCC_OFF) $(FLOW_BUILD_DIR)/detail_place.inputs
ir_INPUTS := flow/ir.tcl $(SDC_FUNC) $(LIMITS_FILE) $(FLOW_BUILD_DIR)/detail_place.inputs
picture_INPUTS := scripts/layout_image.py $(FLOW_BUILD_DIR)/detail_place.inputs

.PHONY: flow_force
.PRECIOUS: $(FLOW_BUILD_DIR)/%.inputs $(FLOW_BUILD_DIR)/%.odb $(FLOW_BUILD_DIR)/%_rc.spef
$(FLOW_BUILD_DIR)/%.inputs: flow_force
	@mkdir -p $(FLOW_BUILD_DIR)/logs
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each .inputs file waits for its plain inputs, so that make builds them
# first, and for the .inputs of the stage before.
$(foreach stage,$(FLOW_STAGES) timing_func timing_dcc_off ir picture,\
  $(eval $(FLOW_BUILD_DIR)/$(stage).inputs: $(filter-out $(FLOW_BUILD_DIR)/%,$($(stage)_INPUTS)) \
    $(filter $(FLOW_BUILD_DIR)/%.inputs,$($(stage)_INPUTS))))

macros_FROM := floorplan
region_FROM := macros
pins_FROM := region
tapcell_FROM := pins
pdn_FROM := tapcell
scan_swap_FROM := pdn
global_place_FROM := scan_swap
scan_stitch_FROM := global_place
clock_gates_FROM := scan_stitch
spares_FROM := clock_gates
detail_place_FROM := spares
cts_FROM := detail_place
global_route_FROM := cts
detail_route_FROM := global_route
eco_FROM := detail_route
fill_FROM := eco
final_FROM := fill
$(foreach stage,$(filter-out floorplan,$(FLOW_STAGES)),$(if $($(stage)_FROM),\
  $(eval $(FLOW_BUILD_DIR)/$(stage).odb: | $(FLOW_BUILD_DIR)/$($(stage)_FROM).odb)))

# SIGN-OFF EXTRACTION
# The ECO times the routed layout on sign-off's extraction of it. The router's
# own extraction read 96.7 pF on the 2.0 final layout, against sign-off's
# 86.9 pF, so this one runs in OpenROAD, as sign-off's does.
$(FLOW_BUILD_DIR)/%_rc.spef: $(FLOW_BUILD_DIR)/%.odb flow/extract.tcl
	EXTRACT_STAGE=$* openroad -threads 1 -no_splash -exit -log $(FLOW_BUILD_DIR)/logs/$*_rc.log flow/extract.tcl

$(FLOW_BUILD_DIR)/eco.odb: | $(FLOW_BUILD_DIR)/detail_route_rc.spef

final_rc: $(FLOW_BUILD_DIR)/reports/final_rc.rpt

# Layouts and netlists come with the database of their stage.
$(FLOW_BUILD_DIR)/%.def: $(FLOW_BUILD_DIR)/%.odb ;
$(FLOW_BUILD_DIR)/detail_place.v: $(FLOW_BUILD_DIR)/detail_place.odb ;
$(FLOW_BUILD_DIR)/final.v: $(FLOW_BUILD_DIR)/final.odb ;
FLOW_PLACED_DEF := $(FLOW_BUILD_DIR)/detail_place.def
FLOW_PLACED_NETLIST := $(FLOW_BUILD_DIR)/detail_place.v
FLOW_FINAL_DEF := $(FLOW_BUILD_DIR)/final.def
FLOW_FINAL_GDS := $(FLOW_BUILD_DIR)/final.gds

# TARGETS
.PHONY: final_rc floorplan place timing ir layout_png final_png check_floorplan check_final check_floorplan_fails route gds handoff \
  $(filter-out floorplan,$(FLOW_STAGES))
floorplan: $(FLOW_BUILD_DIR)/pdn.odb
place: timing
timing: $(FLOW_BUILD_DIR)/reports/detail_place_func.rpt $(FLOW_BUILD_DIR)/reports/detail_place_dcc_off.rpt
ir: $(FLOW_BUILD_DIR)/ir/summary.rpt
layout_png: $(FLOW_BUILD_DIR)/layout.png
$(foreach stage,$(filter-out floorplan final,$(FLOW_STAGES)),$(eval $(stage): $(FLOW_BUILD_DIR)/$(stage).odb))
route: $(FLOW_BUILD_DIR)/detail_route.odb
final: $(FLOW_BUILD_DIR)/final.odb gds handoff final_rc
gds: $(FLOW_FINAL_GDS)
final_png: $(FLOW_BUILD_DIR)/final.png

# GDS
# The final DEF is streamed with the kit's cell layouts. The fake SRAMs have
# none and stay black boxes.
$(FLOW_FINAL_GDS): scripts/def_to_gds.py $(FLOW_BUILD_DIR)/final.odb
	GDS_DEF=$(FLOW_FINAL_DEF) GDS_TOP=gbuffer_writer GDS_OUT=$@ GDS_ALLOW_EMPTY='^fake' \
	  $(PYTHON_EXE) scripts/def_to_gds.py

# HAND-OFF VIEWS
# The timing views are written from the functional constraints without
# set_driving_cell, since the model would count the clock port's driver
# into every arc. Each mode's constraints are handed off resolved at each
# corner, since the register that port delays count from differs between
# corners.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func dcc_off shift
HANDOFF_SDC_DIR := $(FLOW_BUILD_DIR)/handoff_sdc
HANDOFF_SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_DIR)/gbuffer_writer.lef $(HANDOFF_DIR)/gbuffer_writer.v $(HANDOFF_DIR)/gbuffer_writer.gds \
  $(HANDOFF_DIR)/gbuffer_writer.upf $(HANDOFF_DIR)/gbuffer_writer_scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gbuffer_writer_$(corner).lib $(HANDOFF_DIR)/gbuffer_writer_$(corner).spef) \
  $(HANDOFF_SDC_VIEWS)
export HANDOFF_DIR

# Plain copies of constraints/ from earlier builds source the sign-off
# helper, which the chip team does not have, so they are removed.
handoff: $(HANDOFF_VIEWS)
	@for file in $(wildcard $(HANDOFF_DIR)/sdc/*.sdc); do \
	  case " $(HANDOFF_SDC_VIEWS) " in *" $$file "*) ;; *) echo "removing $$file"; rm -f $$file ;; esac; done

$(HANDOFF_DIR)/gbuffer_writer.v: $(FLOW_BUILD_DIR)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/gbuffer_writer.gds: $(FLOW_FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# The clock tree stage writes the last chain order, which no later stage changes.
$(FLOW_BUILD_DIR)/scan_chains.txt: $(FLOW_BUILD_DIR)/cts.odb ;

$(HANDOFF_DIR)/gbuffer_writer_scan_chains.txt: $(FLOW_BUILD_DIR)/scan_chains.txt $(FLOW_BUILD_DIR)/final.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SDC_DIR)/func.sdc: constraints/func.sdc constraints/clock.sdc constraints/ports.sdc
	@mkdir -p $(dir $@)
	cp constraints/func.sdc constraints/clock.sdc $(dir $@)
	grep -v set_driving_cell constraints/ports.sdc > $(dir $@)ports.sdc

# Every corner's SPEF is the flow's sign-off-style extraction of the final
# layout. The kit has one set of extraction rules, so the files are the same,
# under the corner names that the chip expects.
$(HANDOFF_DIR)/gbuffer_writer_%.spef: $(FLOW_BUILD_DIR)/final_rc.spef
	@mkdir -p $(dir $@)
	cp $< $@

# HAND-OFF TIMING
# The hand-off netlist and constraints, read in OpenROAD as the chip will,
# must give every register a clock in every mode and corner. The report
# also times each file on its corner's SPEF beside the rows of the last
# sign-off run.
HANDOFF_TIMING_DIR = $(FLOW_BUILD_DIR)/checks/handoff_timing
SIGNOFF_TIMING ?= build/signoff/gbuffer_writer/timing
HANDOFF_TIMING = CHECK_LABEL="$(1) $(2)" CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_NETLIST=$(HANDOFF_DIR)/gbuffer_writer.v \
  openroad -threads 2 -no_splash -exit scripts/handoff_timing.tcl

.PHONY: check_handoff_clocks check_handoff_clocks_fails handoff_timing
check_handoff_clocks: $(HANDOFF_SDC_VIEWS) $(HANDOFF_DIR)/gbuffer_writer.v
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@rm -f $(HANDOFF_TIMING_DIR)/clocks_failed
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_TIMING_DIR)/clocks_$${mode}_$$corner.log; \
	  $(call HANDOFF_TIMING,$$mode,$$corner,$(HANDOFF_DIR)/sdc/$${mode}_$$corner.sdc) > $$log 2>&1; \
	  if ! grep -q "^$$mode $$corner: 0 of [0-9]* registers without a clock$$" $$log; then \
	    grep -E "^(FAIL|Error)" $$log || echo "FAIL $$mode $$corner: no count, see $$log"; \
	    touch $(HANDOFF_TIMING_DIR)/clocks_failed; continue; fi; \
	  grep "registers without a clock$$" $$log; done; done
	@if [ -e $(HANDOFF_TIMING_DIR)/clocks_failed ]; then echo "check_handoff_clocks FAIL"; exit 1; fi
	@echo "check_handoff_clocks PASS"

# The check must refuse the shift file with scan_en and test_mode held at 1
# on the ports, as release 2.1 wrote it.
check_handoff_clocks_fails: $(HANDOFF_DIR)/sdc/shift_SS.sdc $(HANDOFF_DIR)/gbuffer_writer.v
	@mkdir -p $(HANDOFF_TIMING_DIR)/cases
	@case=$(HANDOFF_TIMING_DIR)/cases/shift_SS_port_constants; \
	python3 tests/cases/handoff_clocks_port_constants.py $< $$case.sdc || exit 1; \
	if $(call HANDOFF_TIMING,shift,SS,$$case.sdc) > $$case.log 2>&1; then \
	  echo "check_handoff_clocks_fails FAIL: constants on the test ports passed"; exit 1; fi; \
	if ! grep -q "^FAIL shift SS: [0-9]* registers without a clock" $$case.log; then \
	  echo "check_handoff_clocks_fails FAIL: the check failed for another reason, see $$case.log"; exit 1; fi; \
	echo "check_handoff_clocks_fails PASS: refused with '$$(grep -m1 '^FAIL' $$case.log)'"

handoff_timing: $(HANDOFF_SDC_VIEWS) $(HANDOFF_DIR)/gbuffer_writer.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gbuffer_writer_$(corner).spef)
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@rm -f $(HANDOFF_TIMING_DIR)/timing_failed
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_TIMING_DIR)/timing_$${mode}_$$corner.log; \
	  CHECK_SPEF=$(HANDOFF_DIR)/gbuffer_writer_$$corner.spef CHECK_SIGNOFF=$(SIGNOFF_TIMING)/$$mode/$$corner/sta.tsv \
	    $(call HANDOFF_TIMING,$$mode,$$corner,$(HANDOFF_DIR)/sdc/$${mode}_$$corner.sdc) > $$log 2>&1; \
	  if [ $$(grep -c "^$$mode $$corner \(setup\|hold\): " $$log) -ne 2 ]; then \
	    grep -E "^(FAIL|Error)" $$log || echo "FAIL $$mode $$corner: no slacks, see $$log"; \
	    touch $(HANDOFF_TIMING_DIR)/timing_failed; continue; fi; \
	  grep "^$$mode $$corner \(setup\|hold\): " $$log; done; done
	@if [ -e $(HANDOFF_TIMING_DIR)/timing_failed ]; then echo "handoff_timing FAIL"; exit 1; fi

# HAND-OFF UPF
# The hand-off UPF must name only cells, pins and nets of the hand-off
# netlist, put every cell in the domain whose supply it has in the final
# layout, and isolate every net out of PD_DCC at a named isolation cell.
HANDOFF_UPF_DIR = $(FLOW_BUILD_DIR)/checks/handoff_upf
HANDOFF_UPF_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef)
CHECK_HANDOFF_UPF = python3 -B scripts/check_handoff_upf.py $(1) $(HANDOFF_DIR)/gbuffer_writer.v $(FLOW_FINAL_DEF) \
  --lef $(HANDOFF_UPF_LEFS)

.PHONY: check_handoff_upf check_handoff_upf_fails
check_handoff_upf: $(HANDOFF_DIR)/gbuffer_writer.upf $(HANDOFF_DIR)/gbuffer_writer.v $(FLOW_FINAL_DEF)
	@mkdir -p $(HANDOFF_UPF_DIR)
	@log=$(HANDOFF_UPF_DIR)/handoff_upf.log; \
	if ! $(call CHECK_HANDOFF_UPF,$(HANDOFF_DIR)/gbuffer_writer.upf) > $$log 2>&1; then \
	  grep -E "^(FAIL|Traceback)" $$log; echo "check_handoff_upf FAIL, see $$log"; exit 1; fi; \
	grep "^ok" $$log
	@echo "check_handoff_upf PASS"

# The check must refuse the RTL UPF, and the hand-off UPF with one cell that
# the flow added to PD_DCC left out, with one clamp under its RTL name and
# with the resized clamps under the RTL's size.
check_handoff_upf_fails: $(HANDOFF_DIR)/gbuffer_writer.upf $(HANDOFF_DIR)/gbuffer_writer.v $(FLOW_FINAL_DEF)
	@mkdir -p $(HANDOFF_UPF_DIR)/cases
	@cases=$(HANDOFF_UPF_DIR)/cases; \
	if $(call CHECK_HANDOFF_UPF,upf/gbuffer_writer.upf) > $$cases/rtl.log 2>&1; then \
	  echo "check_handoff_upf_fails FAIL: the RTL UPF passed"; exit 1; fi; \
	for line in "upf/gbuffer_writer.upf names no netlist in its header" \
	  "PD_DCC element u_dcc is no instance of the netlist" "iso_dcc_low element u_dcc/blk_ready is no pin of the netlist" \
	  "clamp_low instance u_clamp_blk_ready is no instance of the netlist"; do \
	  grep -qxF "FAIL $$line" $$cases/rtl.log \
	    || { echo "check_handoff_upf_fails FAIL: no line 'FAIL $$line', see $$cases/rtl.log"; exit 1; }; done; \
	echo "check_handoff_upf_fails PASS: the RTL UPF refused with '$$(grep -m1 '^FAIL PD_DCC' $$cases/rtl.log)'"; \
	python3 tests/cases/handoff_upf_faults.py $(HANDOFF_DIR)/gbuffer_writer.upf $$cases > $$cases/faults.txt || exit 1; \
	read -r _ element < <(grep "^dropped_element " $$cases/faults.txt); \
	read -r _ clamp rtl_name < <(grep "^renamed_clamp " $$cases/faults.txt); \
	read -r _ resized actual named < <(grep "^resized_clamp " $$cases/faults.txt); \
	[ -n "$$element" ] && [ -n "$$rtl_name" ] && [ -n "$$named" ] \
	  || { echo "check_handoff_upf_fails FAIL: no cases in $$cases/faults.txt"; exit 1; }; \
	for fault in dropped_element renamed_clamp resized_clamp; do \
	  if $(call CHECK_HANDOFF_UPF,$$cases/$$fault.upf) > $$cases/$$fault.log 2>&1; then \
	    echo "check_handoff_upf_fails FAIL: the UPF with a $${fault/_/ } passed"; exit 1; fi; done; \
	grep -F "FAIL $$element (" $$cases/dropped_element.log | grep -qF "in the layout, but the UPF puts it in PD_TOP" \
	  || { echo "check_handoff_upf_fails FAIL: $$element was not refused, see $$cases/dropped_element.log"; exit 1; }; \
	grep -qF " instance $$rtl_name is no instance of the netlist" $$cases/renamed_clamp.log \
	  && grep -F "reaches $$clamp/" $$cases/renamed_clamp.log | grep -qF "without a named isolation cell" \
	  || { echo "check_handoff_upf_fails FAIL: $$rtl_name was not refused, see $$cases/renamed_clamp.log"; exit 1; }; \
	grep -qF " instance $$resized is $$actual, not $$named" $$cases/resized_clamp.log \
	  || { echo "check_handoff_upf_fails FAIL: $$resized as $$named passed, see $$cases/resized_clamp.log"; exit 1; }; \
	for fault in dropped_element renamed_clamp resized_clamp; do \
	  echo "check_handoff_upf_fails PASS: the UPF with a $${fault/_/ } refused with" \
	    "'$$(grep -m1 '^FAIL' $$cases/$$fault.log)'"; done

# PICTURE AND CHECKS
$(FLOW_BUILD_DIR)/layout.png: $(FLOW_BUILD_DIR)/picture.inputs | $(FLOW_BUILD_DIR)/detail_place.odb
	LAYOUT_DEF=$(FLOW_BUILD_DIR)/detail_place.def LAYOUT_PNG=$@ $(PYTHON_EXE) scripts/layout_image.py

# The final picture marks the spare cells in magenta and the clock gates in green.
$(FLOW_BUILD_DIR)/final.png: scripts/layout_image.py $(FLOW_BUILD_DIR)/final.odb
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {gsub(/\\/, "", $$2); \
	  if ($$2 ~ /^spare_/) print $$2; else if ($$3 ~ /^ICG/) print $$2, "gate"}' \
	  $(FLOW_FINAL_DEF) > $(FLOW_BUILD_DIR)/reports/final_marked.txt
	LAYOUT_DEF=$(FLOW_FINAL_DEF) LAYOUT_PNG=$@ LAYOUT_MARK=$(FLOW_BUILD_DIR)/reports/final_marked.txt \
	  $(PYTHON_EXE) scripts/layout_image.py

# The spare cells' list for the integration notes.
SPARE_LIST := doc/spare_cells.csv
spare_list: $(FLOW_BUILD_DIR)/final.odb
	python3 scripts/spare_cells.py $(FLOW_FINAL_DEF) $(SPARE_LIST)
.PHONY: spare_list

# The floorplan checks of the placed and the final layout, and the failing
# case, run in the router and stand in tools/pnr.mk.

include tools/pnr.mk
