set window_cycles 4
if {[info exists ::env(FLAT_SE_WINDOW)]} {
  set window_cycles $::env(FLAT_SE_WINDOW)
}
set group_gate_name {^u_column_[0-3]\.u_group_gate\.u_icg$}

# The window may be shortened to test the check, never lengthened.
if {![string is integer -strict $window_cycles] || $window_cycles < 1 || $window_cycles > 4} {
  fail "settling window of $window_cycles cycles, not 1 to 4"
  return
}
set period [get_property [get_clocks clk] period]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
puts [format "settling: %s at %s against a window of %d cycles (%.0f ps), scan_en free" $check $corner $window_cycles [expr {$window_cycles * $period}]]

# SCAN ENABLE FREE
# The port's own changes are not timed here, because the sequencer samples
# scan_en and waits 4 cycles after the sampled rise. Its arcs are disabled, or
# it would put unclocked arrivals at time 0 on every pin of the tree.
unset_case_analysis [get_ports scan_en]
set_disable_timing [get_ports scan_en]

# SOURCE
set sources {}
foreach register [all_registers -cells] {
  if {[string match *se_hold* [get_full_name $register]]} { lappend sources $register }
}
if {![llength $sources]} {
  fail "settling: no se_hold register in the netlist"
  return
}
puts "settling: from [join [lmap register $sources {get_full_name $register}] {, }]"

# ENDPOINTS
# Every scan flop's SE, every clock gate's SE except the group gates', whose
# SE is tied low, and the loads of each tile's scan_en inside the tile.
set classes {
  top_flops "top scan flops"
  top_gates "top clock gates"
  tile_flops "tile scan flops"
  tile_gates "tile clock gates"
  tile_ports "tile scan_en inputs"
}
foreach class [dict keys $classes] { set expected($class) {} }
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set owner [expr {[string match u_tile_* $cell_name] ? "tile" : "top"}]
  if {[string match ICG* [get_property $cell ref_name]]} {
    if {[regexp $group_gate_name $cell_name]} continue
    lappend expected(${owner}_gates) $pin
  } else {
    lappend expected(${owner}_flops) $pin
  }
}
foreach tile $tiles {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $tile/scan_en] -filter "direction == input"]
  if {![llength $loads]} {
    fail "settling: $tile/scan_en has no load inside the tile"
    continue
  }
  lappend expected(tile_ports) {*}$loads
}

# WINDOW
# The sequencer gives the internal scan enable the whole window before the
# next group edge. Hold is checked at the launch edge. The last shift edge
# comes a cycle before se_hold falls, so this keeps a cycle in hand. The
# capture constraints carry the same paths at 4 and 3 cycles, and OpenSTA keeps
# the tighter of two such exceptions.
set endpoints [concat $expected(top_flops) $expected(top_gates) $expected(tile_flops) $expected(tile_gates)]
set_multicycle_path -setup $window_cycles -from $sources -to $endpoints
set_multicycle_path -hold [expr {$window_cycles - 1}] -from $sources -to $endpoints

# REACH
set source_pins [get_pins -of_objects $sources -filter "direction == output"]
foreach pin [get_fanout -flat -from $source_pins] {
  set reached([get_full_name $pin]) 1
}

# ARRIVAL AND SLACK
# Tile scan_en inputs only show how far the tree has come at each tile. They
# are not timing endpoints and have no slack.
foreach {class title} $classes {
  set missing {}
  set unchecked {}
  set count 0
  set worst_arrival ""
  set worst_slack ""
  foreach pin $expected($class) {
    set name [get_full_name $pin]
    if {![info exists reached($name)]} {
      lappend missing $name
      continue
    }
    incr count
    if {$side eq "max"} {
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$worst_arrival eq "" || $arrival > $worst_arrival} { set worst_arrival $arrival; set latest $name }
    } else {
      set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      if {$worst_arrival eq "" || $arrival < $worst_arrival} { set worst_arrival $arrival; set latest $name }
    }
    if {$class eq "tile_ports"} continue
    set slack [get_property $pin slack_$side]
    if {[string match -nocase *inf* $slack]} {
      lappend unchecked $name
      continue
    }
    if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack; set critical($class) $name }
  }
  set total [llength $expected($class)]
  if {$total == 0} {
    fail "settling $title: none in the netlist"
    continue
  }
  set line [format "settling %s: %d of %d reached" $title $count $total]
  if {$worst_arrival ne ""} {
    append line [format ", %s arrival %.1f ps at %s" [expr {$side eq "max" ? "latest" : "earliest"}] $worst_arrival $latest]
  }
  if {$worst_slack ne ""} {
    append line [format ", worst %s slack %.1f ps at %s" $check $worst_slack $critical($class)]
  }
  puts $line
  if {[llength $missing]} {
    fail "settling $title: [llength $missing] of $total not reached from se_hold, [lrange $missing 0 3]"
  }
  if {[llength $unchecked]} {
    fail "settling $title: [llength $unchecked] of $total have no $check check, [lrange $unchecked 0 3]"
  }
  if {$worst_slack ne "" && $worst_slack < 0} {
    fail [format "settling %s: %s slack %.1f ps at %s" $title $check $worst_slack $critical($class)]
  }
}

# REPORTS
if {[info exists ::env(FLAT_REPORTS)]} {
  file mkdir $::env(FLAT_REPORTS)
  report_checks -path_delay $side -from $sources -to $endpoints -group_path_count 20 -format end > $::env(FLAT_REPORTS)/se_settling_${check}_end.txt
  report_checks -path_delay $side -from $sources -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORTS)/se_settling_${check}_path.txt
}
