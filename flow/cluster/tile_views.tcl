# Each corner is written in its own session, because with several corners
# loaded every view gets the slow corner's clock-to-output and hides hold at
# the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $views

# DESIGN AND CORNER
read_db $::env(TILE_ODB)
foreach family {AO OA INVBUF SIMPLE SEQ} {
  foreach flavour {RVT LVT SLVT} {
    foreach file [glob -nocomplain $libraries/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_*] {
      read_liberty $file
    }
  }
}

# The clock is the only constraint. A driving cell on the clock port would be
# counted into every arc of the model (about 25 ps), so none is set. The port
# takes the edge of the buffer that the cluster puts beside each tile's clock
# pin instead, since the tile's first clock buffer follows it.
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports clk]
if {$::env(TILE_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(TILE_SPEF)]} {
  read_spef $::env(TILE_SPEF)
}

# TIMING VIEW
write_timing_model -library_name tca_tile_$corner -cell_name tca_tile $views/tca_tile_$corner.lib

# SLEW LIMIT
# write_timing_model gives the pins no max_transition, and a library-wide default left the inputs unchecked in
# OpenSTA, so the top left a 490 ps edge on a tile's scan input unseen. Every pin gets the kit's 320 ps.
set handle [open $views/tca_tile_$corner.lib]
set text [read $handle]
close $handle
set limited [regsub -all -line {^(\s*)(direction : (input|output);)$} $text "\\1\\2\n\\1max_transition : 320;" text]
if {!$limited} { error "tile views: no pin direction in tca_tile_$corner.lib" }
set handle [open $views/tca_tile_$corner.lib w]
puts -nonewline $handle $text
close $handle
puts "tile views: max_transition on $limited pins and buses"

# EARLY ARRIVALS AT FF
# write_timing_model gives each clock-to-output arc the late arrival only. The
# fast view serves hold, so its arcs are moved to the early arrival of each
# output and edge, as flat timing sees them; setup is judged at the slow corner.
if {$corner eq "fast"} {
  set_output_delay 0 -clock clk [all_outputs]
  set spread {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set port_pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set late [get_property $port_pin arrival_max_$edge]
      set early [get_property $port_pin arrival_min_$edge]
      if {[string match -nocase *inf* $late] || [string match -nocase *inf* $early]} continue
      dict set spread $name $edge [expr {$late - $early}]
    }
  }
  set lines {}
  set pin ""
  set clocked 0
  set table ""
  set moved 0
  set largest 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set clocked 1
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {$clocked && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      if {![dict exists $spread $pin $table]} { error "tile views: no early and late arrival at $pin ($table)" }
      set delta [dict get $spread $pin $table]
      set largest [expr {max($largest, $delta)}]
      set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $delta}]}] ,]
      set line "$head$values$tail"
      set table ""
      incr moved
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    }
    lappend lines $line
  }
  set outputs [llength [lsort -unique [lmap {name edges} $spread {set name}]]]
  if {$moved != 2 * $outputs} { error "tile views: $moved clock-to-output tables moved for $outputs outputs" }
  set text [join $lines \n]
  set handle [open $views/tca_tile_$corner.lib w]
  puts -nonewline $handle $text
  close $handle
  puts [format "tile views: %d clock-to-output tables moved to the early arrival, by up to %.1f ps" $moved $largest]
}

# ABSTRACT
# Until the tile is routed its database holds only rails and straps, so the
# abstract would leave M2 to M4 open to the top's router. Cover the outline on
# the tile's routing layers first (in this session only) so the abstract
# blocks M1 to M6 as the routed tile will.
if {$corner eq "slow" && !$::env(TILE_CLOCK_TREE)} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set outline [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tca_tile.lef
}
