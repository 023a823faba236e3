source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/clock_tree.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source flow/common/parasitics_asap7.tcl

source flow/cluster/route_layers.tcl
set block [ord::get_db_block]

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
# The port budgets count from registers chosen by their clock arrival when the constraints are read, so the
# constraints come after the parasitics. Read before them, the budgets counted from arrivals without wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_func.sdc
set_propagated_clock [all_clocks]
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
