source flow/tile/settings.tcl
source flow/common/asap7_liberty.tcl
source flow/common/eco.tcl

read_db $::env(TILE_BUILD)/route.odb
set_dont_use $dont_use_cells
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ROUTED PARASITICS
# Every net is estimated from placement and the extraction is read over it, so that the nets which the ECO adds or
# changes keep an estimate.
set spef $::env(TILE_BUILD)/eco_routed.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# Read after the parasitics, since the port budgets count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/tca_tile_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
eco_report "before"

# HOLD ON THE ROUTED WIRES
# The margin covers the 4 to 6 ps by which flat timing of the cluster reads hold inside a tile worse than the tile
# alone, on top of the margin that sign-off asks of the tile itself.
eco_snapshot
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
eco_legalise
eco_report "after, changed nets estimated"

# ROUTING
# Every signal wire is taken up and the tile is routed again with the global route stage's settings. Routed around
# the wires that the repair left, the detailed router ran into a million violations and ended with broken nets.
eco_unroute_all
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $route_iterations -congestion_report_file $::env(TILE_BUILD)/congestion_eco.rpt -verbose
detailed_route -output_drc $::env(TILE_BUILD)/eco_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
write_db $::env(TILE_BUILD)/eco.odb
