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
# OpenSTA, so the top left a 490 ps edge on a tile's scan input unseen. Outputs get the kit's 320 ps. Inputs get the
# edge that their setup constraints below are written for, so the top's repair holds every tile input to it.
set input_edge 150
set handle [open $views/tca_tile_$corner.lib]
set text [read $handle]
close $handle
set limited [regsub -all -line {^(\s*)(direction : output;)$} $text "\\1\\2\n\\1max_transition : 320;" text]
incr limited [regsub -all -line {^(\s*)(direction : input;)$} $text "\\1\\2\n\\1max_transition : $input_edge;" text]
if {!$limited} { error "tile views: no pin direction in tca_tile_$corner.lib" }
puts "tile views: max_transition on $limited pins and buses"

# INPUT CONSTRAINTS WITH OCV AND THE TOP'S EDGE
# write_timing_model ignores timing derates and takes each data input with a sharp edge, so the scalar setup of
# scan_in[3] held for a 0 ps edge and no OCV, while flat timing, with the 5% OCV of the cluster's constraints and the
# 170 ps edge that the top brought, came 41 ps later at SS. Each input's setup and hold constraints are therefore
# measured here with that OCV, setup with the edge above, the slowest that the top may bring, and hold with a sharp
# edge, the earliest arrival. An input arriving at the clock pin's own time gives setup = period - setup slack and
# hold = -hold slack, for each data edge.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
set_input_delay 0 -clock clk $data_inputs
set constraint {}
foreach {check edge side} [list setup $input_edge max hold 0 min] {
  set_input_transition $edge $data_inputs
  foreach port $data_inputs {
    foreach data {rise fall} {
      set slack [get_property $port slack_${side}_$data]
      # Unused bits and test_mode read an exact 0, not infinity. They have no constraint in the view.
      if {[string match -nocase *inf* $slack] || $slack == 0.0} continue
      dict set constraint [get_full_name $port] $check $data [expr {$check eq "setup" ? 1000.0 - $slack : -$slack}]
    }
  }
}
set lines {}
set pin ""
set check ""
set data ""
set replaced 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
    set data ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    set data ""
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> data template]} {
    if {$template ne "scalar"} { error "tile views: $check constraint at $pin is a table ($template)" }
  } elseif {$data ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    if {![dict exists $constraint $pin $check $data]} { error "tile views: no $check slack for a $data edge at $pin" }
    set line [format {%s%.5f%s} $head [dict get $constraint $pin $check $data] $tail]
    set data ""
    incr replaced
  }
  lappend lines $line
}
set text [join $lines \n]
if {$replaced == 0} { error "tile views: no input constraint in tca_tile_$corner.lib" }
set handle [open $views/tca_tile_$corner.lib w]
puts -nonewline $handle $text
close $handle
puts [format "tile views: %d input constraints with OCV, setup for a %d ps edge, hold for a sharp one; scan_in\[3\] setup %.1f ps" \
  $replaced $input_edge [dict get $constraint scan_in\[3\] setup fall]]
unset_input_delay $data_inputs
set_input_transition 0 $data_inputs
unset_timing_derate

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
