# PORT GROUPS
set clock_port [get_ports clk]
set test_controls [get_ports {scan_en test_mode}]
set data_inputs [get_ports {rst desc_valid desc_data[*] fetch_ready rd_valid rd_data[*] res_ready cfg_seed[*] cfg_clear scan_in[*]}]
set data_outputs [get_ports {desc_ready fetch_valid fetch_data[*] rd_ready res_valid res_data[*] res_idle res_probes[*] res_stale scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Every tile port meets a register of the column unit. Delays count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 30 $data_inputs
set_output_delay {*}$outside -max 300 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
