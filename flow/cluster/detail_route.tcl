source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/repair_shift_fast.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $::env(CLUSTER_BUILD)/route_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
write_db $::env(CLUSTER_BUILD)/route.odb

# PARASITICS
# The threshold-voltage steps that follow keep every wire, so they all read this extraction.
source flow/common/parasitics_asap7.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(CLUSTER_BUILD)/route.spef
