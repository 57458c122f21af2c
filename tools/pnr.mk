# Place and route runs in laypnr, which takes OpenROAD's Tcl. Its thread count
# is pinned, so that runs repeat and share the machine.
LAYPNR := laypnr -threads 8 -no_splash -exit

$(FLOW_BUILD_DIR)/%.odb: $(FLOW_BUILD_DIR)/%.inputs
	$(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/$*.log flow/$*.tcl

$(FLOW_BUILD_DIR)/reports/detail_place_func.rpt: $(FLOW_BUILD_DIR)/timing_func.inputs | $(FLOW_BUILD_DIR)/detail_place.odb
	FLOW_STAGE=detail_place FLOW_MODE=func SDC_FILE=$(SDC_FUNC) \
	  $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/timing_func.log flow/report_timing.tcl

$(FLOW_BUILD_DIR)/reports/detail_place_dcc_off.rpt: $(FLOW_BUILD_DIR)/timing_dcc_off.inputs | $(FLOW_BUILD_DIR)/detail_place.odb
	FLOW_STAGE=detail_place FLOW_MODE=dcc_off SDC_FILE=$(SDC_DCC_OFF) \
	  $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/timing_dcc_off.log flow/report_timing.tcl

$(FLOW_BUILD_DIR)/ir/summary.rpt: $(FLOW_BUILD_DIR)/ir.inputs | $(FLOW_BUILD_DIR)/detail_place.odb
	FLOW_STAGE=detail_place $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/ir.log flow/ir.tcl

# Each corner's timing view and SPEF come from a session of their own.
$(HANDOFF_DIR)/gbuffer_writer_%.lib: $(FLOW_BUILD_DIR)/final.odb $(HANDOFF_SDC_DIR)/func.sdc flow/handoff.tcl
	@mkdir -p $(dir $@)
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC_DIR)/func.sdc \
	  $(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/handoff_$*.log flow/handoff.tcl

$(HANDOFF_DIR)/gbuffer_writer.lef: $(FLOW_BUILD_DIR)/final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(LAYPNR) -log $(FLOW_BUILD_DIR)/logs/abstract.log flow/abstract.tcl
