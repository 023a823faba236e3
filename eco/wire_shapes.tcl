# WIRE SHAPES
# Tcl has no wire shape iterator, so the shapes are rebuilt from the decoder's paths. The decoder cannot hand a
# patch's offsets to Tcl, so those are read from the wire's own stream, where each patch is opcode 14 and three
# operands.
proc patch_offsets {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend offsets [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }
  return $offsets
}

proc path_width {rule layer} {
  if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
    return [$layer_rule getWidth]
  }
  return [$layer getWidth]
}

proc wire_shapes {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set patches {}
  set rule NULL
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set rule NULL
        set width [path_width $rule $layer]
        set point {}
      } $odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
        set width [path_width $rule $layer]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $point]} {
          lassign $point x0 y0 extension0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            set box [list [expr {min($x0 - $extension0, $x - $extension)}] [expr {$y - $half}] \
              [expr {max($x0 + $extension0, $x + $extension)}] [expr {$y + $half}]]
          } elseif {$x0 == $x} {
            set box [list [expr {$x - $half}] [expr {min($y0 - $extension0, $y - $extension)}] \
              [expr {$x + $half}] [expr {max($y0 + $extension0, $y + $extension)}]]
          } else {
            error "route_changed: diagonal segment in [$net getName]"
          }
          lappend shapes [list $layer {*}$box]
        }
        set point [list $x $y $extension]
      } $odb::dbWireDecoder_TECH_VIA {
        lassign $point x y
        lappend shapes [list [$decoder getTechVia] $x $y]
        set layer [$decoder getLayer]
        set width [path_width $rule $layer]
        set point [list $x $y [expr {$width / 2}]]
      } $odb::dbWireDecoder_RECT {
        if {![llength $patches]} {
          set patches [patch_offsets $wire]
        }
        set patches [lassign $patches offsets]
        lassign $point x y
        lassign $offsets dx1 dy1 dx2 dy2
        lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      } default {
        error "route_changed: opcode $opcode not handled in [$net getName]"
      }
  }
  return $shapes
}

# Every box of a shape on its layer, vias split into their layers.
proc shape_boxes {shape} {
  if {[llength $shape] == 5} {
    lassign $shape layer x1 y1 x2 y2
    return [list [list $layer $x1 $y1 $x2 $y2]]
  }
  lassign $shape via x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}
