source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/floorplan.odb
read_sdc constraints/tca_cluster_func.sdc
source flow/common/parasitics_asap7.tcl

# GLOBAL PLACEMENT
# The top routes signals on M2 to M7. The spine is far from full, so a
# moderate density keeps each column's logic close to its tiles' pins.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1

write_db $::env(CLUSTER_BUILD)/place_global.odb
