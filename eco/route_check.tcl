# The router judges new wires against the held nets' special shapes without corner spacing, so a round's result is
# checked again in a session of its own, where every wire is an ordinary wire. Each corner-spacing marker that names
# a net of this round releases both of its nets for the next round, in which the router sees the two as ordinary
# wires. Other marker types are the router's own to judge: a bare check also reports false markers at the edges of
# its tiles, which the round's own report does not share.
read_db $::env(ROUTE_OUTPUT)
set block [ord::get_db_block]
set work $::env(ROUTE_WORK)
source eco/wire_shapes.tcl

proc read_names {path} {
  set stream [open $path]
  set names [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
  close $stream
  return $names
}

# AREA OF THE ROUND
# The nets that this round routed, and the box around their wires, widened by a micron.
set routed [dict create]
foreach name [concat [read_names $work/changed_nets.txt] [read_names $work/released_nets.txt]] {
  dict set routed $name 1
}
set box {}
dict for {name _} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_check: no net $name" }
  if {[$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes $net] {
    foreach part [shape_boxes $shape] {
      set corners [lrange $part 1 4]
      if {![llength $box]} {
        set box $corners
        continue
      }
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}
if {![llength $box]} { error "route_check: the round routed no wire" }
set margin [$block micronsToDbu 1.0]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
puts "route_check: [dict size $routed] nets of the round, box [lmap value $box {expr {$value / 1000.0}}] um"

# CHECK
drt::check_drc -box $box -output_file $work/check_drc.rpt

# CORNER SPACING
# The report gives each marker as its type, then its nets, named as the database names them.
set stream [open $work/check_drc.rpt]
set type ""
set markers 0
set release [dict create]
foreach line [split [read $stream] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {$type ne "Corner Spacing" || ![regexp {srcs:} $line]} continue
  set names [lmap word [regexp -all -inline {net:\S+} $line] {string range $word 4 end}]
  set ours 0
  foreach name $names {
    if {[dict exists $routed $name]} { set ours 1 }
  }
  if {!$ours} continue
  incr markers
  foreach name $names { dict set release $name 1 }
}
close $stream
set out [open $work/corner_nets.txt w]
puts -nonewline $out [join [dict keys $release] \n]
close $out
puts "route_check: $markers corner-spacing markers on this round's nets, [dict size $release] nets to release"
