source flow/tile/settings.tcl
source flow/common/asap7_liberty.tcl

read_db $::env(TILE_BUILD)/place_gpl.odb
set_dont_use $dont_use_cells
read_sdc constraints/tca_tile_func.sdc
# Leave scan_en free in the flow, so that repair sees the scan shift paths and buffers the enable.
unset_case_analysis [get_ports $scan_enable_port]
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup only. Hold waits for the clock tree, since ideal clocks give it no skew to work from.
repair_timing -setup -setup_margin $setup_margin

# REGION MEMBERS
# Port and repair buffers join no group, and the legalizer cannot move them out of a region that is wider than its
# search window. Each one takes the group of the region where it stands.
# Port buffers stand at their pins, outside the rows, so locations are first clamped into the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} continue
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TILE_BUILD)/place.odb
write_def $::env(TILE_BUILD)/place.def
