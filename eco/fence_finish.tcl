source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(ECO_BUILD)/fence_routed.odb

# FILL
# New fill goes only into the gaps that the new cells left in the release's fill.
filler_placement -prefix FILLER_FENCE_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DATABASE AND NETLIST
set final $::env(ECO_BUILD)/final
file mkdir $final
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/6_final.spef
