upf_version 3.0
set_design_top gbuffer_writer

# SUPPLIES
create_supply_port VDD
create_supply_port VDD_DCC
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_DCC
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DCC -ports VDD_DCC
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_DCC -function {power VDD_DCC} -function {ground VSS}

# DOMAINS
# PD_DCC is the encoder, the metadata update and their two macros, placed in a fenced region with
# its own VDD_DCC grid. Everything else, the clamps and the power sequencer included, is PD_TOP.
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_DCC -elements {u_dcc} -supply {primary SS_DCC}

# POWER STATES
# Both rails run at the same voltage, so no level shifter is needed. VDD_DCC is switched off
# outside the block by the chip's power controller.
add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DCC -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DCC -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_TOP -state RUN {-logic_expr {SS_TOP == ON}}
add_power_state PD_DCC -state RUN {-logic_expr {SS_DCC == ON}}
add_power_state PD_DCC -state SHUTDOWN {-logic_expr {SS_DCC == OFF}}

# ISOLATION
# The clamps are ordinary AND and OR gates written in the RTL (dcc_clamp instances in the top), so
# the strategies name them instead of asking for new cells. clamp_open is low while the domain is
# off and is forced high in test_mode so that the domain's scan chains shift.
set_isolation iso_dcc_low -domain PD_DCC -applies_to outputs \
    -elements {u_dcc/blk_ready u_dcc/dcc_valid u_dcc/dcc_data u_dcc/dcc_addr u_dcc/dcc_strobe \
               u_dcc/dcc_last u_dcc/md_valid u_dcc/md_addr u_dcc/md_half u_dcc/md_state \
               u_dcc/md_held u_dcc/walk_done u_dcc/busy u_dcc/err_single u_dcc/err_double \
               u_dcc/err_partial} \
    -isolation_supply SS_TOP -clamp_value 0 \
    -isolation_signal u_sequencer/clamp_open -isolation_sense low -location parent
set_isolation iso_dcc_high -domain PD_DCC -applies_to outputs \
    -elements {u_dcc/meta_fail} \
    -isolation_supply SS_TOP -clamp_value 1 \
    -isolation_signal u_sequencer/clamp_open -isolation_sense low -location parent
use_interface_cell clamp_low -strategy iso_dcc_low -domain PD_DCC \
    -lib_cells {AND2x2_ASAP7_75t_R} \
    -inst {u_clamp_blk_ready u_clamp_dcc_valid u_clamp_dcc_data u_clamp_dcc_addr u_clamp_dcc_strobe \
           u_clamp_dcc_last u_clamp_md_valid u_clamp_md_addr u_clamp_md_half u_clamp_md_state \
           u_clamp_md_held u_clamp_walk_done u_clamp_busy u_clamp_err_single u_clamp_err_double \
           u_clamp_err_partial}
use_interface_cell clamp_high -strategy iso_dcc_high -domain PD_DCC \
    -lib_cells {OR2x2_ASAP7_75t_R} \
    -inst {u_clamp_meta_fail}
