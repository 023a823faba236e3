# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The descriptor SRAM has a typical view only, so its delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# read streams
set_input_delay {*}$outside -max 400 [get_ports {rd*_valid rd*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rd*_valid rd*_data*}]
set_output_delay {*}$outside -max 500 [get_ports rd*_ready]
set_output_delay {*}$outside -min 0 [get_ports rd*_ready]

# request stream
set_output_delay {*}$outside -max 500 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -max 450 [get_ports req_ready]
set_input_delay {*}$outside -min 0 [get_ports req_ready]

# command and result streams
set_input_delay {*}$outside -max 450 [get_ports {cmd_valid cmd_data* res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data* res_ready}]
set_output_delay {*}$outside -max 500 [get_ports {cmd_ready res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready res_valid res_data*}]

# scan phase marker
set_output_delay {*}$outside -max 500 [get_ports scan_phase]
set_output_delay {*}$outside -min 0 [get_ports scan_phase]

# reset
set_input_delay {*}$outside 0 [get_ports rst_n]
