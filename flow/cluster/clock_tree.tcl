source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/place.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
read_sdc constraints/tca_cluster_func.sdc
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs on one tree with the tiles, far from the column registers that they talk to. Their clock
# pins are taken off the tree here and hung on a leaf of their own group's register tree once it is built.
set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  dict set sram_nets [$inst getName] [$pin getNet]
  $pin disconnect
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# GROUP GATES
# Each group gate drives its two tiles' clock pins and the head of its group's tree across the spine, so it takes a
# stronger ICG in place of the wrapper's ICGx1.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach group {0 1 2 3} {
  [$block findInst u_column_$group.u_group_gate.u_icg] swapMaster $strong_gate
}

# TILE CLOCK PINS
# A tile's registers see its clock pin's edge one insertion delay later. The tiles are taken off the tree too, and
# hang on their group gate's own net once the tree is built, ahead of a chain of buffers that delays the rest of the
# group by that insertion delay.
set tile_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tca_tile"} continue
  set pin [$inst findITerm clk]
  dict set tile_nets [$inst getName] [$pin getNet]
  $pin disconnect
}

# GROUP TREES
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# DATA CLOCK GATES
# The tree builder moves each data clock gate to the centre of its registers. A bank split by the keep-out then has
# its gate inside it, and legalising after the balance moved one gate 16 um and made its bank 85 ps late once routed.
# Each gate goes beside the root buffer of its own tree, its only load, and is legalised before anything is timed.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_group_gate* [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} continue
  lassign [$root getLocation] root_x root_y
  $inst setLocation $root_x $root_y
  incr moved_gates
}
puts "clock tree: $moved_gates data clock gates beside their root buffers"
detailed_placement

# GROUP OFFSETS
# The chain starts at one buffer between the gate and its tree and is lengthened below, once the tree can be timed.
set offset_buffer BUFx4_ASAP7_75t_L

# insert_buffer appends a number to the names it is given, so each new buffer and net is renamed after it.
proc offset_stage {loads location inst_name net_name} {
  global offset_buffer
  insert_buffer -buffer_cell $offset_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] -location $location \
    -buffer_name $inst_name -net_name $net_name
  set net [[lindex $loads 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  $buffer rename $inst_name
  $net rename $net_name
  return $buffer
}

set group_nets {}
set chain_heads {}
set chain_places {}
foreach group {0 1 2 3} {
  set gate [$block findInst "u_column_$group.u_group_gate.u_icg"]
  if {$gate eq "NULL"} { error "clock tree: no group gate for group $group" }
  set group_net [[$gate findITerm GCLK] getNet]
  dict set group_nets $group $group_net
  set loads {}
  foreach iterm [$group_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  lassign [$gate getLocation] gate_x gate_y
  set location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  dict set chain_places $group $location
  offset_stage $loads $location clock_offset_${group}_0 clock_core_$group
  dict set chain_heads $group 0
}
dict for {name net} $tile_nets {
  [[$block findInst $name] findITerm clk] connect $net
}

# Each tile's clock pin gets a driver of its own beside it. The tile's timing views assume the sharp edge that this
# gives; from the group gate across the channel the edge took up to 185 ps and added up to 33 ps to every arc.
dict for {name net} $tile_nets {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [sta_pin $pin] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name clock_${name} -net_name clock_${name}_net
}

# SRAM LEAVES
# Each SRAM takes the leaf net of its old clock net's tree whose driver is nearest to its clock pin.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && [[$inst findITerm A] getNet] eq $current} {
        # The tree's dummy loads are buffers with no output net.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[$master isSequential] || [string match DLL* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $current }
  }
  return $leaves
}

dict for {name net} $sram_nets {
  regexp {u_column_([0-3])} $name -> group
  set net [$block findNet clock_core_$group]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "clock tree: no register leaf under [$net getName] for $name" }
  $pin connect $best
  puts [format "clock tree: %s on %s, driver %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# OFFSET ADJUSTMENT
# The tiles' registers spread between the slow view's shortest and longest clock path behind their clock pins. Each
# chain is lengthened at its head until the mean clock arrival at the column's registers is within half a stage of
# the middle of that spread.
set view [open $::env(TILE_VIEWS)/tca_tile_slow.lib]
set text [read $view]
close $view
foreach side {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $text -> path($side)]} {
    error "clock tree: no ${side}_clock_tree_path in the tile's slow view"
  }
}
set tile_insertion [expr {($path(min) + $path(max)) / 2}]
puts "clock tree: tile insertion $tile_insertion ps at slow"

proc rise_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} { return "" }
  return [expr {[dict get $times clk slow] * 1e12}]
}

proc core_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

foreach group {0 1 2 3} {
  set core [$block findNet clock_core_$group]
  set sinks [core_sinks $core]
  for {set round 0} {$round < 40} {incr round} {
    sta::worst_slack_cmd max
    set total 0.0
    set timed 0
    foreach iterm $sinks {
      set arrival [rise_arrival [sta_pin $iterm]]
      if {$arrival eq ""} continue
      set total [expr {$total + $arrival}]
      incr timed
    }
    if {$timed < [llength $sinks] / 2} { error "clock tree: group $group, only $timed of [llength $sinks] sinks timed" }
    set core_mean [expr {$total / $timed}]
    set tile_mean [expr {([rise_arrival [sta::find_pin u_tile_$group/clk]] + [rise_arrival [sta::find_pin u_tile_[expr {$group + 4}]/clk]]) / 2 + $tile_insertion}]
    set head [dict get $chain_heads $group]
    set stage_delay 20.0 ;# about one BUFx4 with a short load at the slow corner
    if {$tile_mean - $core_mean < $stage_delay / 2} break
    set next [expr {$head + 1}]
    offset_stage [list [[$block findInst clock_offset_${group}_$head] findITerm A]] [dict get $chain_places $group] \
      clock_offset_${group}_$next clock_offset_${group}_${next}_out
    dict set chain_heads $group $next
    estimate_parasitics -placement
  }
  puts [format "clock tree: group %d, %d chain buffers, column registers %.1f ps, tile registers %.1f ps (%d of %d sinks timed)" \
    $group [expr {[dict get $chain_heads $group] + 1}] $core_mean $tile_mean $timed [llength $sinks]]
}

source flow/cluster/clock_balance.tcl
balance_clock_tree tree {estimate_parasitics -placement}
report_clock_skew -setup
report_clock_skew -hold
detailed_placement

# PORT BUDGETS AGAINST THE TREE
# The budgets count from registers chosen by their clock arrival, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_func.sdc
set_propagated_clock [all_clocks]

# TIMING REPAIR
# The SRAM inputs need about 50 ps of hold at every corner, so hold repair gets a margin.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

foreach {corner side} {slow max fast min} {
  puts [format "clock tree: %s WNS %.1f ps, TNS %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] $corner]
}

write_db $::env(CLUSTER_BUILD)/clock_tree.odb
