# Interfaces

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Front end
set_input_delay {*}$outside -max 355 [get_ports fe_*]
set_input_delay {*}$outside -min 0 [get_ports fe_*]

# Equalizer
set_output_delay {*}$outside -max 355 [get_ports eq*]
set_output_delay {*}$outside -min 0 [get_ports eq*]

# Grant link
set_input_delay {*}$outside -max 490 [get_ports {grant_valid grant_data*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_valid grant_data*}]
set_output_delay {*}$outside -max 490 [get_ports grant_ready]
set_output_delay {*}$outside -min 0 [get_ports grant_ready]

# Report link
set_input_delay {*}$outside -max 490 [get_ports report_ready]
set_input_delay {*}$outside -min 0 [get_ports report_ready]
set_output_delay {*}$outside -max 490 [get_ports {report_valid report_data*}]
set_output_delay {*}$outside -min 0 [get_ports {report_valid report_data*}]

# Register port
set_input_delay {*}$register_side -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_side -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata*}]
