source flow/tile/settings.tcl
source flow/common/asap7_liberty.tcl

read_db $::env(TILE_BUILD)/place.odb
set block [ord::get_db_block]

# REGIONS
# The regions have done their work once the cells are placed. Clock and repair buffers join no group, and the
# legalizer cannot place a non-member inside a region, so the regions are dropped before the tree.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set_dont_use $dont_use_cells
read_sdc constraints/tca_tile_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# CLOCK TREE
# The banks' entry clock gates are branch points of the tree, so the builder balances the gated and free leaves
# together from one root at the clk pin.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_latency
detailed_placement

# PORT BUDGETS AGAINST THE TREE
# The budgets count from the mean clock arrival at the registers, which exists only now, and from the register
# nearest it when the constraints are read, so the tree's wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/tca_tile_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

foreach {corner side} {slow max fast min} {
  puts [format "clock tree: %s WNS %.1f ps, TNS %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] $corner]
}

write_db $::env(TILE_BUILD)/clock_tree.odb
