source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/clock_tree.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_func.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics_asap7.tcl

# GLOBAL ROUTE
# The router closes its top layer over a macro whose blockages reach the layer below, and so it closed M7 over every
# tile while M7 was its top layer. It is given M8 instead, closed everywhere, so that nothing is routed above M7.
# Over the tiles the router already halves M7, because the tiles block M6 below it, so M7 keeps no reserve. With
# 0.1 on top of that, two read bits beside a strap overflowed a tile's height.
set_routing_layers -signal M2-M8 -clock M4-M8
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.0 M8 1.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The tiles' abstract blocks M1 to M6, but the router still took a read stream through a tile on M5 unless those
# layers were also closed over each tile.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tca_tile"} continue
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}

# SOUTH CHANNELS
# The channels of the south row carry nothing but the read and request streams, which climb over the tiles on M7, so
# M2 to M7 are blocked there, from one tile's blockage to the next. Region adjustments would not do, because the
# router leaves the first and last routing cell of a region open, and at the die edge those cells drew read bits
# into the end channels.
set tile_master [[ord::get_db] findMaster tca_tile]
set m6 [[ord::get_db_tech] findLayer M6]
set margins {}
foreach box [$tile_master getObstructions] {
  if {[$box getTechLayer] ne $m6} continue
  lappend margins [$box xMin] [expr {[$tile_master getWidth] - [$box xMax]}]
}
set margin [tcl::mathfunc::min {*}$margins]
set south_tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master || [$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  lappend south_tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set edges [list [$die xMin]]
foreach tile [lsort -integer -index 0 $south_tiles] {
  lappend edges [expr {[lindex $tile 0] + $margin}] [expr {[lindex $tile 2] - $margin}]
}
lappend edges [$die xMax]
lassign [lindex $south_tiles 0] - foot - top
foreach {x0 x1} $edges {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $foot $x1 $top
  }
}

pin_access
global_route -congestion_iterations 10 -congestion_report_file $::env(CLUSTER_BUILD)/congestion.rpt -verbose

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
