source flow/tile/settings.tcl
source flow/common/asap7_liberty.tcl
source flow/common/scan.tcl

read_db $::env(TILE_BUILD)/floorplan.odb
set_dont_use $dont_use_cells
read_sdc constraints/tca_tile_func.sdc
# Leave scan_en free in the flow, so that placement and repair see the scan shift paths too.
unset_case_analysis [get_ports $scan_enable_port]
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCHING
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set scan_ports {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  lappend scan_ports [list [$block findBTerm "scan_in\[$k\]"] [$block findBTerm "scan_out\[$k\]"]]
}
set chains [scan_stitch $scan_flops $scan_ports]
scan_write_order $::env(TILE_BUILD)/scan_chains.txt $chains $scan_ports
foreach chain $chains { lappend lengths [llength $chain] }
puts "scan chains: $lengths"

write_db $::env(TILE_BUILD)/place_gpl.odb
