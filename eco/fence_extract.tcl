source flow/common/asap7_liberty.tcl

read_db $::env(ECO_BUILD)/fence_routed.odb

# The database is written before the extraction, which drops the router's patches.
file mkdir $::env(ECO_BUILD)/vt
write_db $::env(ECO_BUILD)/vt/route.odb

# PARASITICS FOR THE SWAPS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_BUILD)/vt/route.spef
