source flow/common/asap7_liberty.tcl
source flow/common/scan.tcl
source flow/cluster/views.tcl

read_db $::env(CLUSTER_BUILD)/place_global.odb
read_sdc constraints/tca_cluster_func.sdc
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CLOCK GROUPS
# Group g is every register behind column g's group gate, directly or through
# a data clock gate. The tree is not built yet, so each clock pin still sits
# on its gate's output net.
set group_of_net {}
foreach inst [$block getInsts] {
  if {[regexp {^u_column_([0-3])\.u_group_gate\.u_icg$} [string map {\\ {}} [$inst getName]] -> group]} {
    dict set group_of_net [[$inst findITerm GCLK] getNet] $group
  }
}
if {[dict size $group_of_net] != 4} {
  error "scan stitch: found [dict size $group_of_net] group clock gates, not 4"
}
set group_clock_net $group_of_net

set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {[dict exists $group_of_net $input] && ![dict exists $group_of_net $output]} {
      dict set group_of_net $output [dict get $group_of_net $input]
      set grown 1
    }
  }
}

# Flops are ordered out along the lower half of their group and back along
# the upper half, so both ends of a chain lie towards the west edge ports.
set members {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $group_of_net $clock_net]} {
    error "scan stitch: [$inst getName] is clocked by [$clock_net getName], which is no group clock"
  }
  lassign [$inst getLocation] x y
  dict lappend members [dict get $group_of_net $clock_net] [list $x $y $inst]
}

set order {}
set total 0
foreach group {0 1 2 3} {
  set flops [dict get $members $group]
  set middle [lindex [lsort -integer [lmap entry $flops {lindex $entry 1}]] [expr {[llength $flops] / 2}]]
  set out {}
  set back {}
  foreach entry $flops {
    if {[lindex $entry 1] < $middle} { lappend out $entry } else { lappend back $entry }
  }
  set sorted [concat [lsort -integer -index 0 $out] [lsort -integer -decreasing -index 0 $back]]
  dict set order $group [lmap entry $sorted {lindex $entry 2}]
  incr total [llength $sorted]
  puts "scan group $group: [llength $sorted] flops"
}

# BALANCE
# The four top chains are evened out to within one flop. A chain may only pass
# from a later phase to an earlier one, so flops lent by a later group go to
# the head of the short chain and flops lent by an earlier group to its tail.
set heads {0 {} 1 {} 2 {} 3 {}}
set tails {0 {} 1 {} 2 {} 3 {}}
set target {}
foreach group {0 1 2 3} {
  dict set target $group [expr {$total / 4 + ($group < $total % 4 ? 1 : 0)}]
}
foreach receiver {0 1 2 3} {
  foreach donor {3 2 1 0} {
    set own [llength [dict get $order $receiver]]
    set lent [expr {[llength [concat {*}[dict values [dict get $heads $receiver]]]] + [llength [concat {*}[dict values [dict get $tails $receiver]]]]}]
    set short [expr {[dict get $target $receiver] - $own - $lent}]
    set spare [expr {[llength [dict get $order $donor]] - [dict get $target $donor]}]
    if {$donor == $receiver || $short <= 0 || $spare <= 0} continue
    set count [expr {min($short, $spare)}]
    set donor_flops [dict get $order $donor]
    set moved [lrange $donor_flops end-[expr {$count - 1}] end]
    dict set order $donor [lrange $donor_flops 0 end-$count]
    if {$donor > $receiver} {
      dict set heads $receiver [dict create {*}[dict get $heads $receiver] $donor $moved]
    } else {
      dict set tails $receiver [dict create {*}[dict get $tails $receiver] $donor $moved]
    }
    puts "scan balance: $count flops of group $donor lent to chain [expr {32 + $receiver}]"
  }
}

# STITCHING
# Each segment of a chain is listed with its group, so lockup latches can be
# put where the group changes.
set lockup_master [[ord::get_db] findMaster DHLx1_ASAP7_75t_R]
set chains {}
set ports {}
set lockups 0
foreach group {0 1 2 3} {
  set segments {}
  foreach donor [lsort -integer -decreasing [dict keys [dict get $heads $group]]] {
    lappend segments [list $donor [dict get $heads $group $donor]]
  }
  lappend segments [list $group [dict get $order $group]]
  foreach donor [lsort -integer -decreasing [dict keys [dict get $tails $group]]] {
    lappend segments [list $donor [dict get $tails $group $donor]]
  }
  set flops [concat {*}[lmap segment $segments {lindex $segment 1}]]

  set chain [expr {32 + $group}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  scan_connect_chain $flops $scan_in $scan_out
  lappend chains $flops
  lappend ports [list $scan_in $scan_out]

  # The latch is clocked by the launching group and is transparent while that
  # group's 0.5 ns pulse is high. Data passes with the launching edge, so the
  # 1 to 3 ns up to the capturing group's edge stay whole, and the latch holds
  # it from the pulse's end to the launching group's next edge, past the capture.
  # A latch open while the clock is low passed data only at the pulse's end,
  # which left 0.5 ns from group 3 to group 0.
  for {set s 1} {$s < [llength $segments]} {incr s} {
    set launch_group [lindex $segments [expr {$s - 1}] 0]
    set launch [lindex $segments [expr {$s - 1}] 1 end]
    set capture [lindex $segments $s 1 0]
    set scan_input [$capture findITerm SI]
    set data_net [$scan_input getNet]
    $scan_input disconnect
    set name "scan_lockup_${chain}_$s"
    set latch [odb::dbInst_create $block $lockup_master $name]
    set latch_net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $data_net
    [$latch findITerm Q] connect $latch_net
    [$latch findITerm CLK] connect [lindex [dict keys [dict filter $group_clock_net value $launch_group]] 0]
    $scan_input connect $latch_net
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    incr lockups
  }
  puts "scan chain $chain: [llength $flops] flops, [expr {[llength $segments] - 1}] lockup latches"
}

# SCAN OUTPUT GATES
# Nothing reads scan_out in mission mode, so each output is held low there by
# test_mode. Its chain would otherwise toggle it with functional data, and its
# path would be timed against the stream budget in func.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < 36} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$port getNet]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $port disconnect
  $port connect $gated_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated_net

  # The chain's net keeps the port's name from synthesis, which the netlist writer would take for the port itself.
  $chain_net rename "scan_chain_end_$chain"

  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $gate setLocation [$pin xMin] [$pin yMin]
  $gate setPlacementStatus PLACED
}
puts "scan output gates: 36 outputs held low by test_mode"
global_connect
file mkdir $::env(CLUSTER_BUILD)/scan
scan_write_order $::env(CLUSTER_BUILD)/scan/chains.txt $chains $ports

# PORT BUFFERS
# Every port meets one buffer at the die edge, so the budgets see a known driver and load. The clock port is left
# to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# TIE CELLS
# Synthesis left one tie cell for the group gates' test enables in all four columns, and its net across the die
# missed the slew limit by 100 ps. Each tied pin gets a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 $tie
}

# REPAIR
# Nets along the spine run up to 400 um, so repeaters go in every 120 um ahead of the slew repair that routing
# would otherwise leave to the ECO.
estimate_parasitics -placement
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(CLUSTER_BUILD)/place.odb
