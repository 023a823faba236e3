source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/eco_vt.odb

# FILL
# Rows take the implant of the cells beside them, so every flavour's fill is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DATABASE AND NETLIST
set final $::env(CLUSTER_BUILD)/final
file mkdir $final
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners take the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/6_final.spef
