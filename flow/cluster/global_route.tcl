source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/clock_tree.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_func.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# Over the tiles only M7 is free, and it carries the read streams north between the grid's straps, so it keeps
# the smallest reserve.
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router did not take the tiles' abstract as blocking M2 to M6 and ran the read streams through the tiles on M3
# and M5, so those layers are closed over each tile by hand.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tca_tile"} continue
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}

# Over the tiles the router counts too few M7 tracks and reports overflow where the detailed router finds room,
# so the routes are kept with their congestion and judged by the detailed router.
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(CLUSTER_BUILD)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
# Hold was repaired with the tree. A second hold repair here ran single-threaded for over 15 minutes without
# finishing its first pass, so what the routes leave is taken up by the routed database's ECO.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(CLUSTER_BUILD)/congestion_repair.rpt

estimate_parasitics -global_routing
foreach {corner side} {slow max fast min} {
  puts [format "global route: %s WNS %.1f ps, TNS %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] $corner]
}
write_db $::env(CLUSTER_BUILD)/global_route.odb
