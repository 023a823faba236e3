source flow/tile/settings.tcl
source flow/common/asap7_liberty.tcl

read_db $::env(TILE_BUILD)/clock_tree.odb
set_dont_use $dont_use_cells
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access and the crossbar's short nets, so they keep the largest share in reserve.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $route_iterations -congestion_report_file $::env(TILE_BUILD)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The port budgets count from the register nearest the mean clock arrival when the constraints are read, so they are
# read once the routes give the clock its wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/tca_tile_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
# Routed, a repair buffer's 53-pin net came out 20 ps over the 320 ps slew limit at the slow corner, so repair
# aims 15% below the limits here.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TILE_BUILD)/congestion_repair.rpt

estimate_parasitics -global_routing
foreach {corner side} {slow max fast min} {
  puts [format "global route: %s WNS %.1f ps, TNS %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] $corner]
}
write_db $::env(TILE_BUILD)/global_route.odb
write_guides $::env(TILE_BUILD)/global_route.guide
