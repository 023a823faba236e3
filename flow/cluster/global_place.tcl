source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/floorplan.odb
read_sdc constraints/tca_cluster_func.sdc
source flow/common/parasitics_asap7.tcl

# STREAM PORTS BESIDE THEIR PINS
# The result and request streams' port registers take every beat on their ready
# input, which reaches all 131 of them through the skid buffer's hold
# multiplexers. Placed freely, the result port sat 160 um from its pins. Each
# port's registers, with the logic between them and their pins both ways, get an area
# beside the pins: the result port east of SRAM 0 within the height of its
# west-edge pins, and the request port between the spine's south edge and the
# keep-out, over the channel where its pins enter. The placer's regions failed
# on areas this small (GPL-0305, GPL-0307), so each area is blocked while the
# rest is placed, and the port's cells are then set into it in their placed
# order for legalisation.
set block [ord::get_db_block]
set port_density 0.35 ;# of the area's rows, leaving room for repair buffers

proc pin_span {block pattern axis} {
  set values {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend values [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
      }
    }
  }
  if {![llength $values]} { error "stream ports: no pins match $pattern" }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Cells between a port and the registers that it reaches.
proc port_cone {block port} {
  set cone {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      dict set cone [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [dict values $cone]
}

# Cells between the registers and the port's outputs.
proc output_cone {block pattern} {
  set cone {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend queue [$bterm getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  return [dict values $cone]
}

# The port's registers and the cells that drive their data pins.
proc register_inputs {block pattern} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lappend cells $inst
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { lappend cells [$iterm getInst] }
    }
  }
  return $cells
}

set sram [$block findInst u_column_0.u_sram.u_macro]
set spine_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set keep_out_bottom ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $die_middle && [$box xMax] > $die_middle} { set keep_out_bottom [$box yMin] }
}
if {$keep_out_bottom eq ""} { error "stream ports: no placement blockage at the keep-out" }

# Timing-driven placement resizes and buffers, so the cells are found again after it.
proc port_members {block ready pattern outputs} {
  set members {}
  set cone [port_cone $block $ready]
  if {[llength $cone] > 600} { error "stream ports: the cone of $ready holds [llength $cone] cells" }
  set registers [register_inputs $block $pattern]
  if {[llength $registers] < 131} { error "stream ports: only [llength $registers] cells found for $pattern" }
  set driving [output_cone $block $outputs]
  if {[llength $driving] > 200} { error "stream ports: the cone of $outputs holds [llength $driving] cells" }
  foreach inst [concat $cone $registers $driving] {
    dict set members [$inst getName] $inst
  }
  return $members
}

set port_areas {}
set port_streams {result res_ready u_res_arbiter.u_port.* res_* request req_ready u_req_arbiter.u_port.* req_*}
foreach {name ready pattern outputs} $port_streams {
  set members [port_members $block $ready $pattern $outputs]
  set area 0.0
  dict for {member inst} $members {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set needed [expr {$area / $port_density}]
  if {$name eq "result"} {
    lassign [pin_span $block res_* y] y0 y1
    set x0 [expr {[[$sram getBBox] xMax] + [ord::microns_to_dbu 2.0]}]
    set x1 [expr {$x0 + round($needed / ($y1 - $y0))}]
  } else {
    lassign [pin_span $block req_* x] pins_x0 pins_x1
    set y0 $spine_bottom
    set y1 [expr {$keep_out_bottom - [ord::microns_to_dbu 2.0]}]
    set half [expr {round($needed / ($y1 - $y0) / 2)}]
    set x0 [expr {($pins_x0 + $pins_x1) / 2 - $half}]
    set x1 [expr {($pins_x0 + $pins_x1) / 2 + $half}]
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  dict set port_areas $name [list $x0 $y0 $x1 $y1 $blockage]
  puts [format "stream ports: %s port, %d cells, %.1f um2, area %.1f x %.1f um at (%.1f, %.1f)" $name [dict size $members] \
    [expr {$area / 1e6}] [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}

# GLOBAL PLACEMENT
# The top routes signals on M2 to M7. The spine is far from full, so a
# moderate density keeps each column's logic close to its tiles' pins.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1

# Each port's cells fill its area row by row, in the order of their placed
# height and then their placed distance from the pins.
foreach {name ready pattern outputs} $port_streams {
  lassign [dict get $port_areas $name] x0 y0 x1 y1 blockage
  odb::dbBlockage_destroy $blockage
  set cells [dict values [port_members $block $ready $pattern $outputs]]
  set order [lsort -integer -index 1 [lmap inst $cells {
    lassign [$inst getLocation] x y
    list $inst [expr {$name eq "result" ? $y : $x}]
  }]]
  set columns [expr {max(1, int(ceil(sqrt([llength $order] * double($x1 - $x0) / ($y1 - $y0)))))}]
  set rows [expr {int(ceil([llength $order] / double($columns)))}]
  set index 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    if {$name eq "result"} {
      set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
    } else {
      set x [expr {$x0 + round(($row + 0.5) * ($x1 - $x0) / $rows)}]
      set y [expr {$y0 + round(($column + 0.5) * ($y1 - $y0) / $columns)}]
    }
    $inst setLocation $x $y
    incr index
  }
  puts "stream ports: $name port set into its area, $columns by $rows"
}

write_db $::env(CLUSTER_BUILD)/place_global.odb
