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
