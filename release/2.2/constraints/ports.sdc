# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EXPORT PORT
set export_inputs [get_ports -filter {direction == input} exp_*]
set_input_delay {*}$outside -max $export_budget $export_inputs
set_input_delay {*}$outside -min 0 $export_inputs
set_output_delay {*}$outside -max $export_budget [get_ports exp_ready]
set_output_delay {*}$outside -min 0 [get_ports exp_ready]

# L2 WRITE PORT
set_input_delay {*}$outside -max $write_budget [get_ports l2w_ready]
set_input_delay {*}$outside -min 0 [get_ports l2w_ready]
set write_outputs [get_ports -filter {direction == output} l2w_*]
set_output_delay {*}$outside -max $write_budget $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# RESET, POWER HANDSHAKE, ERRORS AND TEST
set west_inputs [get_ports {rst_n por_n pwr_dcc_req test_mode scan_en scan_in* bist_start}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set west_outputs [get_ports {pwr_dcc_ack err_ecc_single err_ecc_double err_partial_overwrite scan_out* bist_done bist_fail*}]
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
