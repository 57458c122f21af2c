# NETLIST CHECKS
# The project's own checks of the final netlist. CHECK_NETLIST=build/layout/detail_place.v runs them
# on the placed one, and CHECK_NETLIST=build/synth/gbuffer_writer.v the checks that need no chain
# list or DEF on the synthesized one. A missing netlist, DEF or chain list fails the check.

CHECKS_DIR := build/checks
CHECK_NETLIST ?= $(or $(FLOW_BUILD_DIR),build/flow)/final.v
CHECK_DEF ?= $(CHECK_NETLIST:.v=.def)
CHECK_CHAINS ?= $(dir $(CHECK_NETLIST))scan_chains.txt
# The macro models take the testbench's planted faults from its package, which plants none here.
CHECK_MACROS := tb/sram_faults_pkg.sv $(sort $(wildcard macros/*.v))
CHECK_CELLS := $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v)
NETLIST_SIM := tools/netlist_sim.sh

NETLIST_CHECKS := check_scan check_power_cycle check_reset check_burst_reset check_bist check_slvt
netlist_checks: $(NETLIST_CHECKS)
netlist_checks_fails: $(addsuffix _fails,$(NETLIST_CHECKS))
.PHONY: netlist_checks netlist_checks_fails $(NETLIST_CHECKS) $(addsuffix _fails,$(NETLIST_CHECKS))

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so
# each model is copied under their names. dff.v is left out, since it redefines the flops
# without their tables.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(CHECKS_DIR)/cells/asap7_%.v: $(wildcard $(KIT_CELL_DIR)/*.v)
	@test -f $(KIT_CELL_DIR)/empty.v || { echo "no cell models in $(KIT_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_DIR)/asap7sc7p5t_*.v $(KIT_CELL_DIR)/empty.v > $@.new
	@mv $@.new $@

# SCAN SHIFT
# Each chain's length and domain come from the chain list that the stitch wrote beside the netlist.
chain_options = $(shell awk '/^chain/ {printf "+chain%s=%s +switched%s=%d ", $$2, $$4, $$2, ($$3 == "dcc")}' $(1))

check_scan: $(CHECK_CELLS)
	@test -f $(CHECK_CHAINS) || { echo "$@ FAIL: $(CHECK_CHAINS) is missing"; exit 1; }
	@$(NETLIST_SIM) $@ netlist_scan_tb $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_NETLIST) tests/netlist_scan_tb.sv \
	  -- $(call chain_options,$(CHECK_CHAINS))

# The 1000th flop of chain 3 loses its scan input.
check_scan_fails: $(CHECK_CELLS)
	@test -f $(CHECK_CHAINS) || { echo "$@ FAIL: $(CHECK_CHAINS) is missing"; exit 1; }
	@python3 -B tests/cases/netlist_faults.py cut-scan --chains $(CHECK_CHAINS) --chain 3 --position 1000 \
	  $(CHECK_NETLIST) $(CHECKS_DIR)/cases/scan_cut.v > $(CHECKS_DIR)/$@.case.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(CHECKS_DIR)/$@.case.log)"; exit 1; }
	@$(NETLIST_SIM) --refuse 'chain 3: .*, [1-9][0-9]* unknown' $@ netlist_scan_tb \
	  $(CHECK_CELLS) $(CHECK_MACROS) $(CHECKS_DIR)/cases/scan_cut.v tests/netlist_scan_tb.sv \
	  -- $(call chain_options,$(CHECK_CHAINS))

# POWER CYCLE
# Flops start at random, so that every unknown comes from the switched domain.
power_cycle_run = \
	mkdir -p $(2); \
	python3 -B scripts/switched_netlist.py $(1) $(CHECK_DEF) $(2) --cells $(CHECK_CELLS) --macros $(CHECK_MACROS) \
	  > $(2).log 2>&1 || { echo "$@ FAIL: $$(tail -n 1 $(2).log)"; exit 1; }; \
	$(NETLIST_SIM) $(3) $@ netlist_power_cycle_tb $(CHECK_CELLS) $(CHECK_MACROS) $(2)/switched_cells.v \
	  $(2)/netlist.v tests/netlist_power_cycle_tb.sv -- +incdir+$(2) -initreg random:1

check_power_cycle: $(CHECK_CELLS)
	@$(call power_cycle_run,$(CHECK_NETLIST),$(CHECKS_DIR)/power_cycle,)

# The clamp of dcc_valid becomes a buffer, so the switched domain reaches the burst writer.
check_power_cycle_fails: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 -B tests/cases/netlist_faults.py bypass-clamp --clamp u_clamp_dcc_valid \
	  $(CHECK_NETLIST) $(CHECKS_DIR)/cases/clamp_bypass.v > $(CHECKS_DIR)/$@.case.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(CHECKS_DIR)/$@.case.log)"; exit 1; }
	@$(call power_cycle_run,$(CHECKS_DIR)/cases/clamp_bypass.v,$(CHECKS_DIR)/cases/power_cycle,--refuse 'phase off: always-on flop')

# RESET
# Once with the power request high and once low, since the sequencer restarts in either state.
check_reset: $(CHECK_CELLS)
	@$(NETLIST_SIM) $@_request_high netlist_reset_tb $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_NETLIST) \
	  tests/netlist_reset_tb.sv -- +dcc_request=1
	@$(NETLIST_SIM) $@_request_low netlist_reset_tb $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_NETLIST) \
	  tests/netlist_reset_tb.sv -- +dcc_request=0

# The flop behind err_ecc_double takes its own output on D, so that no reset reaches it.
check_reset_fails: $(CHECK_CELLS)
	@python3 -B tests/cases/netlist_faults.py drop-reset --port err_ecc_double \
	  $(CHECK_NETLIST) $(CHECKS_DIR)/cases/reset_dropped.v > $(CHECKS_DIR)/$@.case.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(CHECKS_DIR)/$@.case.log)"; exit 1; }
	@$(NETLIST_SIM) --refuse 'err_ecc_double x' $@ netlist_reset_tb $(CHECK_CELLS) $(CHECK_MACROS) \
	  $(CHECKS_DIR)/cases/reset_dropped.v tests/netlist_reset_tb.sv -- +dcc_request=1

# RESET UNDER A STALLED BURST
# L2 takes a burst's first beat, stalls, and rst_n falls in the same cycle. The second beat must
# hold through the reset and go out with l2w_last.
check_burst_reset: $(CHECK_CELLS)
	@$(NETLIST_SIM) $@ netlist_burst_reset_tb $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_NETLIST) \
	  tests/netlist_burst_reset_tb.sv

# The clock gate of the l2w_data flops is forced on, so they load the next beat while L2 stalls.
check_burst_reset_fails: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 -B tests/cases/netlist_faults.py force-gate --port 'l2w_data[40]' \
	  $(CHECK_NETLIST) $(CHECKS_DIR)/cases/gate_forced.v > $(CHECKS_DIR)/$@.case.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(CHECKS_DIR)/$@.case.log)"; exit 1; }
	@$(NETLIST_SIM) --refuse 'second beat, [0-9]+ cycles into rst_n with L2 stalled: beat at' $@ netlist_burst_reset_tb \
	  $(CHECK_CELLS) $(CHECK_MACROS) $(CHECKS_DIR)/cases/gate_forced.v tests/netlist_burst_reset_tb.sv

# MEMORY SELF-TEST
# Once from unknown flops and once from random ones. A flop that the run never clocks stays
# unknown in the first and may read 1 in the second.
check_bist: $(CHECK_CELLS)
	@$(NETLIST_SIM) $@ netlist_bist_tb $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_NETLIST) tests/netlist_bist_tb.sv
	@$(NETLIST_SIM) $@_random_start netlist_bist_tb $(CHECK_CELLS) $(CHECK_MACROS) $(CHECK_NETLIST) \
	  tests/netlist_bist_tb.sv -- -initreg random:1

# The burst address queue's model has one bit stuck at 1. A stuck cell is then planted in the
# burst data queue and in the metadata state macro, whose bits 10 and 9 must show it alone. Last,
# the clock gate of the burst data queue's read data flops is closed, so that bit 10 stays unknown.
check_bist_fails: $(CHECK_CELLS)
	@$(NETLIST_SIM) --refuse 'bist_fail\[11\] 1' $@ netlist_bist_tb $(CHECK_CELLS) \
	  $(filter-out macros/fakeram7_64x28.v,$(CHECK_MACROS)) tests/cases/fakeram7_64x28_stuck_bit.v \
	  $(CHECK_NETLIST) tests/netlist_bist_tb.sv
	@$(NETLIST_SIM) --refuse 'BIST failed: bist_fail 010000000000' $@_data_queue netlist_bist_tb $(CHECK_CELLS) \
	  $(CHECK_MACROS) $(CHECK_NETLIST) tests/netlist_bist_tb.sv -- +stuck=u_data_queue.u_macro +stuck_word=45 \
	  +stuck_bit=211 +stuck_value=0
	@$(NETLIST_SIM) --refuse 'BIST failed: bist_fail 001000000000' $@_metadata_state netlist_bist_tb $(CHECK_CELLS) \
	  $(CHECK_MACROS) $(CHECK_NETLIST) tests/netlist_bist_tb.sv -- +stuck=u_state_ram.u_macro +stuck_word=200 \
	  +stuck_bit=30 +stuck_value=1
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 -B tests/cases/netlist_faults.py force-gate --flop 'u_burst.u_data_queue.rdata[0]' --enable 0 \
	  $(CHECK_NETLIST) $(CHECKS_DIR)/cases/read_gate_closed.v > $(CHECKS_DIR)/$@.case.log 2>&1 \
	  || { echo "$@ FAIL: $$(tail -n 1 $(CHECKS_DIR)/$@.case.log)"; exit 1; }
	@$(NETLIST_SIM) --refuse 'bist_fail has unknown bits after the run: bist_fail 0x0{10}$$' $@_read_gate netlist_bist_tb \
	  $(CHECK_CELLS) $(CHECK_MACROS) $(CHECKS_DIR)/cases/read_gate_closed.v tests/netlist_bist_tb.sv

# SLVT SHARE
check_slvt:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/slvt_share.py $(CHECK_NETLIST) > $(CHECKS_DIR)/$@.log 2>&1; \
	  status=$$?; echo "$@ $$(tail -n 1 $(CHECKS_DIR)/$@.log)"; exit $$status

check_slvt_fails:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/slvt_share.py tests/cases/slvt_share_over.v > $(CHECKS_DIR)/$@.log 2>&1; then \
	  echo "$@ FAIL: the check passed tests/cases/slvt_share_over.v"; exit 1; fi
	@grep -q '^FAIL: SLVT share 40.00%' $(CHECKS_DIR)/$@.log || { echo "$@ FAIL: see $(CHECKS_DIR)/$@.log"; exit 1; }
	@echo "$@ PASS: refused with '$$(tail -n 1 $(CHECKS_DIR)/$@.log)'"
