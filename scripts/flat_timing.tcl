set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc finish {} {
  global failures label
  if {[llength $failures]} {
    puts "flat_timing: FAIL $label ([llength $failures]: [lindex $failures 0])"
    exit 1
  }
  puts "flat_timing: PASS $label"
  exit 0
}

proc require {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "flat_timing: FAIL $variable is not set"
    exit 1
  }
  return $::env($variable)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "flat_timing: FAIL $path is missing"
    exit 1
  }
  return $path
}

# SESSION
set corner [require FLAT_CORNER]
set mode [require FLAT_MODE]
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "timing"}]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set label "$mode $corner"
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  puts "flat_timing: FAIL corner $corner is neither slow nor fast"
  exit 1
}
if {$mode ni {func shift capture}} {
  puts "flat_timing: FAIL mode $mode is not func, shift or capture"
  exit 1
}
if {$clocks ni {propagated ideal}} {
  puts "flat_timing: FAIL FLAT_CLOCKS is $clocks, not propagated or ideal"
  exit 1
}
set sdc [readable constraints/tca_cluster_$mode.sdc]
set tile_netlist [readable [require FLAT_TILE_NETLIST]]
set cluster_netlist [readable [require FLAT_CLUSTER_NETLIST]]
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# Extracted parasitics are used where given. Placement estimates stand in
# only while a level has none, and the session says so.
set estimated 0
foreach level {tile cluster} {
  set variable FLAT_[string toupper $level]_SPEF
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set parasitics($level) [readable $::env($variable)]
    puts "parasitics: $level extracted, $parasitics($level)"
  } else {
    set parasitics($level) [readable [require FLAT_[string toupper $level]_ESTIMATE]]
    set estimated 1
    puts "parasitics: $level from placement estimates, $parasitics($level), because $variable is unset"
  }
}

# LIBRARIES
# One corner a session. The SRAM has a typical view only, which the
# constraints derate.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get $processes $corner]
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
  }
}
read_liberty [readable $platform_dir/lib/NLDM/fakeram_256x64.lib]

# NETLISTS
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design tca_cluster

# Cells with no liberty view and no connection are taps and fillers left in
# a netlist. Any other cell without a view is unlinked.
set physical 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set connected 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} { set connected 1 }
  }
  $pins finish
  if {$connected} { lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])" } else { incr physical }
}
if {[llength $unlinked]} { fail "[llength $unlinked] unlinked instances: [lrange $unlinked 0 4]" }
foreach tile $tiles {
  set inst [sta::find_instance $tile]
  if {$inst eq "NULL" || [$inst is_leaf]} { fail "$tile is not linked to the tile netlist" }
}
puts [format "netlist: %d leaf instances, %d physical-only cells without a view" [sta::network_leaf_instance_count] $physical]
if {[llength $failures]} finish

# PARASITICS
# The cluster's SPEF must be read before the tiles'. OpenSTA adds a tile's port
# net to the parasitics of the cluster net outside the pin, while a net read at
# the top replaces whatever the tiles put there. In the other order every net
# through a tile pin loses its wire on one side of the pin.
read_spef $parasitics(cluster)
foreach tile $tiles {
  read_spef -path $tile $parasitics(tile)
}

# A driver left without parasitics is accepted only on a net with no load,
# such as a tree's dummy load or an unused tie cell.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set dangling 0
set loaded {}
set partial {}
foreach line [split $report \n] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [llength [get_fanout -flat -from $pin -pin_levels 1]] == 1} {
    incr dangling
  } else {
    lappend loaded $name
  }
}
puts "parasitics: [llength $partial] drivers partly annotated, [llength $loaded] loaded drivers without parasitics, $dangling unloaded"
if {[llength $partial]} { fail "[llength $partial] drivers have parasitics on part of their net only, [lrange $partial 0 3]" }
if {[llength $loaded]} { fail "[llength $loaded] drivers of loaded nets have no parasitics, [lrange $loaded 0 3]" }

# CONSTRAINTS
# Port budgets in the SDC follow the propagated clock's mean arrival at the
# registers, tiles' registers included. Ideal clocks are only for a netlist
# whose trees are not built yet.
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# CLOCK GATES HELD OPEN
# The kit's ICG has one CLK to GCLK arc with no condition and two falling arcs
# with when conditions. OpenSTA 3.1 takes the first as a default arc and
# disables it, the only rising arc, once a condition is constant true. A gate
# whose ENA or SE is held at 1 then passes no rising edge: in func the group
# gates, whose enable is 1 while test_mode is low, and in shift every data
# clock gate, whose SE is the internal scan enable. Every gate enable is
# therefore set to X before the constraints are read, so that the port budgets
# are taken from the mean arrival at every register, and afterwards takes back
# the value of its driver unless that is 1. OpenSTA warns on each pin whose set
# value differs from the propagated one, which is the intent here.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} { lappend gate_enables $pin }
  }
}
suppress_msg 1521
set_logic_dc $gate_enables

# func is read as mission mode, with both test controls held low.
read_sdc $sdc

set held_open {}
set held_closed {}
foreach pin $gate_enables {
  set drivers [lsearch -all -inline -not -exact [get_fanin -flat -to $pin -pin_levels 1 -trace_arcs all] $pin]
  set values [lsort -unique [lmap driver $drivers {sta::pin_sim_logic_value $driver}]]
  if {$values eq "1"} {
    lappend held_open $pin
  } elseif {$values eq "0"} {
    lappend held_closed $pin
  }
}
if {[llength $held_closed]} { set_case_analysis 0 $held_closed }
puts "note: [llength $held_open] clock gate enables held at 1 are left at X, so that the gates pass the rising edge"

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  if {$estimated} { puts "note: clocks are propagated over placement estimates, so latencies and skew are those of the placed netlist" }
} else {
  puts "note: clocks are ideal, so no figure here includes clock latency or skew"
}

# PORT REFERENCE
# The constraints count the port budgets from the mean clock arrival at the
# registers on clk. Here that mean takes in the tiles' registers, while the
# cluster's sign-off, which reads the tiles as views, takes the top's alone.
# The two are reported; the specification bounds their difference.
if {$clocks eq "propagated" && $mode ne "shift"} {
  set sums {top {0.0 0} tile {0.0 0}}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set part [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
    lassign [dict get $sums $part] total count
    dict set sums $part [list [expr {$total + [lindex [dict values $corners] 0] * 1e12}] [incr count]]
  }
  lassign [dict get $sums top] top_total top_count
  lassign [dict get $sums tile] tile_total tile_count
  if {$top_count && $tile_count} {
    set top_mean [expr {$top_total / $top_count}]
    set all_mean [expr {($top_total + $tile_total) / ($top_count + $tile_count)}]
    puts [format "reference: mean clk arrival %.1f ps at the top's %d registers, %.1f ps at all %d; views against flat %.1f ps" \
      $top_mean $top_count $all_mean [expr {$top_count + $tile_count}] [expr {$top_mean - $all_mean}]]
  }
}

# COVERAGE
set unclocked 0
set registers 0
foreach pin [sta::all_registers -clock_pins] {
  incr registers
  if {[string match -nocase *inf* [get_property $pin arrival_max_rise]]} { incr unclocked }
}
puts "registers: $registers clock pins, $unclocked reached by no clock edge"
if {$registers == 0 || $unclocked > 0} { fail "$unclocked of $registers register clock pins are reached by no clock edge in $mode" }
if {$unclocked > 0} {
  set stopped {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set values {}
    foreach pin [get_pins -of_objects $gate] {
      set name [get_property $pin lib_pin_name]
      if {$name in {ENA SE}} { lappend values "$name [sta::pin_sim_logic_value $pin]" }
      if {$name in {CLK GCLK}} { set gate_arrival($name) [get_property $pin arrival_max_rise] }
    }
    if {![string match -nocase *inf* $gate_arrival(CLK)] && [string match -nocase *inf* $gate_arrival(GCLK)]} {
      lappend stopped "[get_full_name $gate] ([join $values {, }])"
    }
  }
  puts "registers: the rising edge stops at [llength $stopped] clock gates, [lrange $stopped 0 3]"
}

# Endpoints are counted from the listed pins, because the heading reads
# "There is 1" for a single one. The enables set to X above have no arrival
# and are listed too, although they are constant in this mode. They alone are
# left out.
sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
foreach pin $held_open { set constant([get_full_name $pin]) 1 }
set listed {}
set held_endpoints 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match -nocase "*unconstrained endpoint*" $name]} continue
  if {[info exists constant($name)]} { incr held_endpoints } else { lappend listed $name }
}
set unconstrained [llength $listed]
puts "endpoints: $unconstrained unconstrained, besides $held_endpoints enables held at 1"
if {$unconstrained > 0} { fail "$unconstrained unconstrained endpoints in $mode, [lrange $listed 0 3]" }

# TIMING
# Setup and hold are both judged at each corner. The cluster's sign-off reads
# the tile's slow view, which carries late clock-to-output arrivals, so hold at
# the slow corner is judged here too.
if {"timing" in $checks} {
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "result %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
    if {[info exists ::env(FLAT_REPORTS)]} {
      file mkdir $::env(FLAT_REPORTS)
      report_checks -path_delay $side -group_path_count 20 -format end > $::env(FLAT_REPORTS)/${check}_${mode}_${corner}_end.txt
      report_checks -path_delay $side -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORTS)/${check}_${mode}_${corner}_path.txt
    }
    if {[string match -nocase *inf* $worst]} {
      fail "no $check path is timed in $mode at $corner"
    } elseif {$worst < 0} {
      fail [format "%s slack %.1f ps in %s at %s" $check $worst $mode $corner]
    }
  }
}

# GROUP CLOCKS
if {"group_clocks" in $checks} {
  if {$mode ne "shift" || $clocks ne "propagated"} {
    fail "group clocks are measured in shift with propagated clocks, not in $mode with $clocks clocks"
  } else {
    source scripts/check_group_clocks.tcl
  }
}

# SCAN ENABLE SETTLING
if {"se_settling" in $checks} {
  if {$mode ne "capture" || $clocks ne "propagated"} {
    fail "scan enable settling is timed in capture with propagated clocks, not in $mode with $clocks clocks"
  } else {
    source scripts/se_settling.tcl
  }
}

finish
