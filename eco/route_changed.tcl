# The router stops with a double free at its end when the session starts from the .odb, so the patched design
# comes in as DEF.
source flow/common/asap7_lef.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
read_lef $::env(TILE_VIEWS)/tca_tile.lef
read_def $::env(ROUTE_INPUT)
read_guides $::env(ROUTE_GUIDES)
set work $::env(ROUTE_WORK)
file mkdir $work
set block [ord::get_db_block]
set start [clock seconds]

proc report_time {step} {
  puts [format "route_changed: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

source eco/wire_shapes.tcl

# CHANGED AND HELD NETS
# The incremental global route took up the wires of every net whose pins changed, so a signal or clock net without
# a wire is a changed net and every net with one is held. A further round takes up the wires of the nets that the
# last round's router left in a violation (ROUTE_RELEASE).
if {[info exists ::env(ROUTE_RELEASE)]} {
  set stream [open $::env(ROUTE_RELEASE)]
  set taken 0
  foreach name [split [read $stream] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_changed: no net $name to release" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  close $stream
  puts "route_changed: $taken nets taken up after the last round's violations"
}
set changed {}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    lappend changed $net
  } else {
    lappend held $net
  }
}
set names [open $work/changed_nets.txt w]
puts $names [join [lsort [lmap net $changed {$net getName}]] \n]
close $names
puts "route_changed: [llength $changed] changed nets, [llength $held] held nets"

# PINS OF CHANGED NETS
# New cells were placed under the release's wires, and a held wire that crosses or crowds a new pin can only be
# mended by routing that net again. Each pin shape is widened by its layer's spacing and filed in 5 um bins, on its
# own layer and on the routing layer above, where the via that reaches the pin lands.
set bin 5000
proc file_pin_box {layer rect} {
  global pin_bins bin
  set spacing [$layer getSpacing]
  set box [list [$layer getName] [expr {[$rect xMin] - $spacing}] [expr {[$rect yMin] - $spacing}] \
    [expr {[$rect xMax] + $spacing}] [expr {[$rect yMax] + $spacing}]]
  for {set i [expr {[lindex $box 1] / $bin}]} {$i <= [lindex $box 3] / $bin} {incr i} {
    for {set j [expr {[lindex $box 2] / $bin}]} {$j <= [lindex $box 4] / $bin} {incr j} {
      lappend pin_bins($i,$j) $box
    }
  }
}
# The layer above matters only at new cells: an old cell's pin keeps the access that its own route left free.
set new_cells {}
set stream [open $::env(ROUTE_NEW_CELLS)]
foreach name [split [read $stream] \n] {
  if {$name ne ""} { dict set new_cells $name 1 }
}
close $stream
foreach net $changed {
  foreach iterm [$net getITerms] {
    set fresh [dict exists $new_cells [[$iterm getInst] getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      file_pin_box $layer $rect
      set cut [$layer getUpperLayer]
      if {$fresh && $cut ne "NULL" && [$cut getUpperLayer] ne "NULL"} {
        file_pin_box [$cut getUpperLayer] $rect
      }
    }
  }
}

proc near_pin {layer x1 y1 x2 y2} {
  global pin_bins bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![info exists pin_bins($i,$j)]} continue
      foreach box $pin_bins($i,$j) {
        lassign $box pin_layer u1 v1 u2 v2
        if {$pin_layer eq $layer && $u1 < $x2 && $x1 < $u2 && $v1 < $y2 && $y1 < $v2} {
          return 1
        }
      }
    }
  }
  return 0
}

proc shape_near_pin {shape} {
  if {[llength $shape] == 5} {
    lassign $shape layer x1 y1 x2 y2
    return [near_pin [$layer getName] $x1 $y1 $x2 $y2]
  }
  lassign $shape via x y
  foreach box [$via getBoxes] {
    if {[near_pin [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]} {
      return 1
    }
  }
  return 0
}

# CLOCK WIRES KEEP THEIR NEIGHBOUR TRACKS
# The router keeps only the default spacing from a special shape, where the tree's own rule asks for more, and a new
# wire on the next track adds coupling that moves a whole group's clock: in release 1.1's databases a column's clock
# came 13 ps later. A held clock wire on M4 and above is therefore widened by its layer's pitch on each side for the
# route, except where the widened shape would cover a pin of a changed net.
proc clock_shape {shape} {
  if {[llength $shape] != 5} { return $shape }
  lassign $shape layer x1 y1 x2 y2
  if {[$layer getRoutingLevel] < 4} { return $shape }
  set pitch [$layer getPitch]
  set wide [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]
  if {[near_pin [$layer getName] {*}$wide]} { return $shape }
  incr ::widened_clock_shapes
  return [list $layer {*}$wide]
}
set widened_clock_shapes 0

# HELD NETS
# The router rips up and reroutes the neighbours of the nets that it routes, whatever their wire type, but it never
# touches a special net. Each held net therefore becomes special for the route, and its own wire is detached and
# attached again afterwards, so that it comes back unchanged.
# The router also reads the guides of special nets and then stops with DRT-0218, so the held nets lose their guides,
# which nothing reads after the route.
# Only the first round releases held wires near pins: later rounds find the wires that the first one routed there.
set first_round [expr {![info exists ::env(ROUTE_RELEASE)]}]
set released {}
set kept {}
foreach net $held {
  set shapes [wire_shapes $net]
  set crowding 0
  foreach shape [expr {$first_round ? $shapes : {}}] {
    if {[shape_near_pin $shape]} {
      set crowding 1
      break
    }
  }
  if {$crowding} {
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
    continue
  }
  lappend kept $net $shapes
}
set names [open $work/released_nets.txt w]
puts $names [join [lsort $released] \n]
close $names
puts "route_changed: [llength $released] held nets released near new pins, listed in $work/released_nets.txt"

# GUARD BAND
# The router does not judge corner spacing against a special net's shapes, only against an obstruction, so a new
# wire's end could stop 3 nm short of the corner of a held via on the next track. Held shapes on M2 and M3, the
# layers whose corner rule the deck holds, within a band around the same layer's guides of the nets that this round
# routes, are therefore also given to the router as obstructions. All held shapes as obstructions took the router
# past 47 GB.
set band [$block micronsToDbu $::env(ROUTE_GUARD)]
set guard_layers $::env(ROUTE_GUARD_LAYERS)
array unset guard_bins
foreach net [concat $changed [lmap name $released {$block findNet $name}]] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $guard_layers} continue
    set rect [$guide getBox]
    set x1 [expr {[$rect xMin] - $band}]
    set y1 [expr {[$rect yMin] - $band}]
    set x2 [expr {[$rect xMax] + $band}]
    set y2 [expr {[$rect yMax] + $band}]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        lappend guard_bins($layer,$i,$j) [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

proc in_guard {layer x1 y1 x2 y2} {
  global guard_bins bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![info exists guard_bins($layer,$i,$j)]} continue
      foreach box $guard_bins($layer,$i,$j) {
        lassign $box u1 v1 u2 v2
        if {$u1 < $x2 && $x1 < $u2 && $v1 < $y2 && $y1 < $v2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Each obstruction is its own shape to the router, so the ends where a held wire's boxes meet would read as line
# ends: boxes of one net on one track that overlap or touch are merged first.
proc merged_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set joined 0
      for {set k 0} {$k < [llength $result]} {incr k} {
        lassign [lindex $result $k] other u1 v1 u2 v2
        if {$other ne $layer} continue
        if {($y1 == $v1 && $y2 == $v2 && $x1 <= $u2 && $u1 <= $x2) || ($x1 == $u1 && $x2 == $u2 && $y1 <= $v2 && $v1 <= $y2)} {
          lset result $k [list $layer [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} { lappend result $box }
    }
    set boxes $result
  }
  return $boxes
}

set held_wires {}
set held_guides 0
set special_shapes 0
set obstructions {}
foreach {net shapes} $kept {
  set special_wire [odb::dbSWire_create $net ROUTED]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set guarded {}
  foreach shape $shapes {
    if {$clock} { set shape [clock_shape $shape] }
    foreach part [shape_boxes $shape] {
      lassign $part layer x1 y1 x2 y2
      if {[$layer getName] in $guard_layers && [in_guard [$layer getName] $x1 $y1 $x2 $y2]} {
        lappend guarded $part
      }
    }
    odb::dbSBox_create $special_wire {*}$shape NONE
    incr special_shapes
  }
  foreach part [merged_boxes $guarded] {
    lappend obstructions [odb::dbObstruction_create $block {*}$part]
  }
  incr held_guides [llength [$net getGuides]]
  $net clearGuides
  set wire [$net getWire]
  $wire detach
  lappend held_wires $net $wire
  $net setSpecial
}
puts "route_changed: $special_shapes special shapes, [llength $obstructions] obstructions on $guard_layers in a $::env(ROUTE_GUARD) um band,\
  $widened_clock_shapes widened clock shapes, $held_guides guides dropped"
report_time "held nets special"

# DETAILED ROUTE
# A violation that the iterations leave is taken up in a further round with its nets released. With obstructions
# the stubborn-tile iterations grew the router to 33 GB, so the count is capped (ROUTE_ITERATIONS).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $work/route_drc.rpt -or_seed 42 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
report_time "detailed route"

# HELD NETS BACK
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach {net wire} $held_wires {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  $wire attach $net
}
report_time "held nets back"

# GUIDES BACK
# Every net gets its guides again, so that a further round can route any of them.
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $::env(ROUTE_GUIDES)

write_db $::env(ROUTE_OUTPUT)
write_def [file rootname $::env(ROUTE_OUTPUT)].def
write_guides [file rootname $::env(ROUTE_OUTPUT)].guide

# VIOLATIONS LEFT
# Every net that the router's report names is written for a further round.
set stream [open $work/route_drc.rpt]
set violating {}
foreach line [split [read $stream] \n] {
  foreach word [regexp -all -inline {net:\S+} $line] {
    dict set violating [string range $word 4 end] 1
  }
}
close $stream
set out [open $work/violating_nets.txt w]
puts -nonewline $out [join [dict keys $violating] \n]
close $out
puts "route_changed: [dict size $violating] nets in the router's violations"
report_time "written"
