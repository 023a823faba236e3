# ECO ROUNDS ON A ROUTED DATABASE
# A round remembers every cell and connection, makes its edits between global_route -start_incremental and
# -end_incremental, legalises only new and resized cells, and takes up the wires of every net whose pins changed or
# whose cells moved, so that global routing gives them new guides. The tile's round routes the whole tile again.

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc eco_snapshot {} {
  global eco_placed eco_connections
  set block [ord::get_db_block]
  set eco_placed {}
  foreach inst [$block getInsts] {
    dict set eco_placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set eco_connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set eco_connections [$net getName] [eco_net_pins $net]
  }
}

# Cells that the round left alone are locked while the new and resized ones are legalised.
proc eco_legalise {} {
  global eco_placed
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $eco_placed $name] || [lindex [dict get $eco_placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_unroute_changed {label} {
  global eco_placed eco_connections
  set block [ord::get_db_block]
  set changed {}
  set new_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $eco_placed $name]} {
      incr new_cells
    } elseif {[dict get $eco_placed $name] ne $now} {
      incr moved_cells
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $eco_connections $name] || [dict get $eco_connections $name] ne [eco_net_pins $net]} {
      dict set changed $name $net
    }
  }
  set unrouted 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts "eco: $label, $new_cells new cells, $moved_cells moved or resized, [dict size $changed] nets changed, $unrouted unrouted"
}

# Worst and total slack of each side at each loaded corner, in ps.
proc eco_report {label} {
  foreach corner $::flow_corners {
    foreach side {max min} {
      puts [format "eco: %s, %s at %s: WNS %.1f ps, TNS %.1f ps, %d endpoints below 0" $label \
        [dict get {max setup min hold} $side] $corner [sta::worst_slack -corner $corner -$side] \
        [sta::total_negative_slack -corner $corner -$side] \
        [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]]
    }
  }
}

proc eco_unroute_all {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: $unrouted signal nets taken up for routing"
}

# DETAILED ROUTE
# Routed around the wires that the ECO left, the router ran into a million violations in its first pass and ended with
# broken nets, on the tile and on the cluster alike. Every signal wire is therefore taken up and the whole block is
# routed again from its guides, which the incremental global route kept for untouched nets and renewed for the others.
proc eco_detailed_route {report} {
  eco_unroute_all
  detailed_route -output_drc $report -or_seed 42 -droute_end_iter 64 -verbose 1
}
