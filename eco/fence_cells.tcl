# CELL AND NET EDITS FOR THE FENCE ECO
# Every new cell is listed in ::fence_cells, every new scan flop in ::fence_flops with the flop that it follows
# in its chain.
set fence_cells {}
set fence_flops {}
set fence_inst_names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]

# Names from synthesis keep their bus brackets escaped in the database: patterns here are written without.
proc find_one_inst {pattern} {
  set glob [string map {"\[" "\\\\\\\[" "\]" "\\\\\\\]"} $pattern]
  set matches [lsearch -all -inline -glob $::fence_inst_names $glob]
  if {[llength $matches] != 1} { error "eco: $pattern matches [llength $matches] instances" }
  return [[ord::get_db_block] findInst [lindex $matches 0]]
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  return $iterm
}

proc net_of_pin {inst_name pin} {
  set net [[iterm_of $inst_name $pin] getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin is unconnected" }
  return $net
}

proc qn_of_inst {inst} {
  return [[$inst findITerm QN] getNet]
}

proc qn_of {pattern} {
  return [qn_of_inst [find_one_inst $pattern]]
}

proc d_pin_of {pattern} {
  return [[find_one_inst $pattern] findITerm D]
}

proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} { error "eco: [$net getName] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

proc new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "eco: could not create $name" }
  lappend ::fence_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: could not create net $name" }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    lappend pins [$mterm getName]
  }
  return [lsort $pins]
}

# A gate on nets, inputs in the order of their pin names (A B C, A1 A2 B1 B2); returns its output net.
proc gate {master_name name args} {
  set inst [new_cell $master_name $name]
  set inputs [signal_inputs [$inst getMaster]]
  if {[llength $inputs] != [llength $args]} { error "eco: $name takes [llength $inputs] inputs" }
  foreach pin $inputs net $args { [$inst findITerm $pin] connect $net }
  set output [new_net ${name}_y]
  [$inst findITerm Y] connect $output
  return $output
}

proc inverted {net name} {
  return [gate INVx1_ASAP7_75t_R $name $net]
}

# The net ahead of the inverter that drives a named net.
proc inverted_input_of {name} {
  set driver [driver_of [net_of $name]]
  set inst [$driver getInst]
  if {![string match INV* [[$inst getMaster] getName]]} { error "eco: $name is not driven by an inverter" }
  return [[$inst findITerm A] getNet]
}

# The gate takes over the net: its old driver moves to a new net at the gate's first input.
proc splice_driver {net master_name name args} {
  set driver [driver_of $net]
  set before [new_net ${name}_in]
  $driver disconnect
  $driver connect $before
  set inst [new_cell $master_name $name]
  set inputs [signal_inputs [$inst getMaster]]
  foreach pin $inputs input [list $before {*}$args] { [$inst findITerm $pin] connect $input }
  [$inst findITerm Y] connect $net
  return $net
}

# The gate goes in front of one load pin, which it drives on a new net.
proc splice_load_pin {iterm master_name name args} {
  set net [$iterm getNet]
  $iterm disconnect
  set output [gate $master_name $name $net {*}$args]
  $iterm connect $output
  return $output
}

# An AO22 in front of a load pin: the pin sees data where select is high and its old net elsewhere.
proc mux_load_pin {iterm name select select_n data} {
  set net [$iterm getNet]
  $iterm disconnect
  set output [gate AO22x1_ASAP7_75t_R $name $select $data $select_n $net]
  $iterm connect $output
  return $output
}

# A scan flop on the clock leaf and scan enable of the flop that it follows in the chain.
proc scan_flop {name neighbour_pattern} {
  set neighbour [find_one_inst $neighbour_pattern]
  if {![string match SDFH* [[$neighbour getMaster] getName]]} { error "eco: [$neighbour getName] is no scan flop" }
  set flop [new_cell SDFHx1_ASAP7_75t_R [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  foreach pin {CLK SE} { [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet] }
  [$flop findITerm QN] connect [new_net "[string map {\$ _} $name]_qn"]
  lappend ::fence_flops [list $flop $neighbour]
  return $flop
}

# SCAN STITCHING
# The scan input that a flop's output reaches, directly or through hold buffers.
proc next_scan_input {flop} {
  set found {}
  set nets [list [qn_of_inst $flop]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} { error "eco: [$flop getName] reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

# Each new flop goes into the chain right after its neighbour, or after the new flop placed there before it, and
# takes over the scan input of the stage that followed, hold buffers included.
proc stitch_fence_flops {} {
  set tail {}
  foreach entry $::fence_flops {
    lassign $entry flop neighbour
    set after [expr {[dict exists $tail $neighbour] ? [dict get $tail $neighbour] : $neighbour}]
    set next [next_scan_input $after]
    set chain_net [$next getNet]
    $next disconnect
    $next connect [qn_of_inst $flop]
    [$flop findITerm SI] connect $chain_net
    dict set tail $neighbour $flop
  }
}

# PLACEMENT
# A new cell starts at the centre of the pins of the placed cells on its nets. Cells that only meet other new
# cells wait for a later pass.
proc seed_locations {} {
  set waiting $::fence_cells
  set placed {}
  while {[llength $waiting]} {
    set still {}
    set seeded {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[lsearch -exact $::fence_cells $other_inst] >= 0 && ![dict exists $placed $other_inst]} continue
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} { lappend still $inst; continue }
      lappend seeded [list $inst [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
    if {![llength $seeded]} { error "eco: [llength $still] new cells meet no placed cell" }
    foreach entry $seeded {
      lassign $entry inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
    set waiting $still
  }
}

# Fill is taken out for legalisation and put back where no new cell landed.
proc fill_record {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $fill
}

proc fill_remove {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
}

# Every cell that the start did not hold, repair buffers included, keeps its place, and so does every old cell that
# repair sized in place.
proc fill_restore {fill} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_placed $name] && [lindex [dict get $::eco_placed $name] 0] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set kept 0
  set dropped {}
  foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set clash 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { set clash 1; break }
    }
    if {$clash} { lappend dropped $name; continue }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  puts "eco: $kept fill cells put back, [llength $dropped] under new cells"
  return $dropped
}

# CHAIN ORDER
# The flow's chain file gets each new flop after the stage that it follows, and every stage its position and
# polarity again.
proc write_chain_file {in_file out_file} {
  set follows {}
  foreach entry $::fence_flops {
    lassign $entry flop neighbour
    dict lappend follows [$neighbour getName] [$flop getName]
  }
  set chains {}
  set heads {}
  set input [open $in_file]
  foreach line [split [read $input] "\n"] {
    if {[string match "#*" $line] || $line eq ""} continue
    # Names hold backslashes, so lines are split, never read as lists.
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
      lappend heads [lrange $fields 0 3]
      lappend chains {}
      continue
    }
    set name [lindex $fields 1]
    set stages [list $name]
    if {[dict exists $follows $name]} {
      lappend stages {*}[dict get $follows $name]
      dict unset follows $name
    }
    lset chains end [concat [lindex $chains end] $stages]
  }
  close $input
  if {[dict size $follows]} { error "eco: [dict keys $follows] are in no chain" }
  set output [open $out_file w]
  puts $output "# chain port_in port_out length"
  puts $output "# then one line a stage: position instance polarity (inverted after an odd number of QN stages)"
  foreach head $heads order $chains {
    puts $output "[join $head] [llength $order]"
    set position 0
    foreach name $order {
      puts $output "$position $name [expr {$position % 2 ? "inverted" : "true"}]"
      incr position
    }
    puts "eco: [lrange $head 0 1] holds [llength $order] stages"
  }
  close $output
}

# CHANGED OBJECTS
# Nets that are new or whose pins changed, and the cells that the start did not hold, for the timing comparison.
proc write_changed {cells_file nets_file} {
  set block [ord::get_db_block]
  set cells [open $cells_file w]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $::eco_placed [$inst getName]]} { puts $cells [$inst getName] }
  }
  close $cells
  set nets [open $nets_file w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [eco_net_pins $net]} {
      puts $nets $name
    }
  }
  close $nets
}

# LEGALISATION
# As eco_legalise, but every old cell stays locked, swapped ones too, and the placement check is left to the
# caller: the clock blockages cover old cells, which the check would report while the blockages stand.
proc legalise_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $::eco_placed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# OLD CELLS
# Repair may size an old cell that drives a new net. A size that fits at the cell's own origin, in space that the
# fill held, is kept; one that would overlap a neighbour goes back to the release's master, so that no old cell moves.
proc keep_old_footprints {} {
  set block [ord::get_db_block]
  set kept 0
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_placed $name]} continue
    set old_name [lindex [dict get $::eco_placed $name] 0]
    if {[[$inst getMaster] getName] eq $old_name} continue
    lassign [dict get $::eco_placed $name] - x y
    $inst setLocation $x $y
    set box [$inst getBBox]
    set clash 0
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      $inst swapMaster [[ord::get_db] findMaster $old_name]
      $inst setLocation $x $y
      incr reverted
    } else {
      incr kept
    }
  }
  puts "eco: $kept old cells sized in place, $reverted sizes set back for lack of room"
}
