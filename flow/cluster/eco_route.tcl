source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

# DETAILED ROUTE
# Every signal net is routed again from its guides.
read_db $::env(CLUSTER_BUILD)/eco_shift_fast.odb
set_routing_layers -signal M2-M7 -clock M4-M7
eco_detailed_route $::env(CLUSTER_BUILD)/eco_drc.rpt
write_db $::env(CLUSTER_BUILD)/eco.odb

# SLACK ON THE NEW WIRES
source flow/common/parasitics_asap7.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(CLUSTER_BUILD)/eco.spef
foreach corner $::flow_corners {
  read_spef -corner $corner $::env(CLUSTER_BUILD)/eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_func.sdc
set_propagated_clock [all_clocks]
eco_report "routed"
