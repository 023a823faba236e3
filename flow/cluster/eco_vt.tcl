source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

# The block is routed once, after every repair that adds or moves a cell. What the routes leave short is taken up
# here by cells swapped for their twin of another threshold voltage, which keeps every footprint, pin and wire.
# Steps run one session each, the shift steps with one corner loaded.
set step $::env(ECO_STEP)
set build $::env(CLUSTER_BUILD)
set mode [dict get {vt_func func vt_shift_slow shift vt_shift_fast shift} $step]
read_db $build/[dict get {vt_func route.odb vt_shift_slow eco_vt_func.odb vt_shift_fast eco_vt_shift_slow.odb} $step]
source flow/common/parasitics_asap7.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
foreach corner $::flow_corners {
  read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_$mode.sdc
set_propagated_clock [all_clocks]
eco_report "$step before"

# SWAPS
# Each path that misses gives its cells, from the start, their twin one step faster (RVT to LVT to SLVT) for setup
# at the slow corner, or one step slower for hold at the fast corner, until it meets a margin of 3 ps. Where the
# other corner is loaded too, a swap that leaves its other side worse below zero is taken back. repair_timing's own
# threshold-voltage move crashed in the global router's net callback on the routed database, so the swaps are done
# here.
set margin 3.0

proc twin {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} { return "" }
  set index [expr {[lsearch -exact $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  return $base[lindex $order $index]
}

proc endpoint_slack {endpoint side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to $endpoint]
  if {![llength $ends]} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

proc swap_paths {side corner step other_side other_corner} {
  global margin
  set swapped 0
  set reverted 0
  # Paths are read before the first swap, which leaves the timer's path objects stale.
  set paths [lmap end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max -0.001] {[$end path] pins}]
  foreach pins $paths {
    # A path lists its pins from the endpoint back through the launching register into the clock tree.
    set endpoint [lindex $pins 0]
    set cells {}
    # For hold the capturing register is tried last. Its slower twin has the smaller hold constraint (4.3 ps on
    # u_res_arbiter's source registers at FF), and it is the only cell left on a path whose data side is RVT already.
    if {$step < 0 && ![$endpoint is_top_level_port]} {
      set capture [[sta::sta_to_db_pin $endpoint] getInst]
      if {![[$capture getMaster] isBlock] && [[$capture getMaster] isSequential]} { lappend cells $capture }
    }
    foreach pin [lrange $pins 1 end] {
      if {[$pin is_top_level_port]} break
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} break
      # For hold the launching register may take a slower twin too, since a path from a register straight into a
      # multiplexer leaves nothing else to slow where skew sets the miss.
      if {[[$inst getMaster] isSequential]} {
        if {$step < 0 && $inst ni $cells} { set cells [linsert $cells 0 $inst] }
        break
      }
      if {$inst ni $cells} { set cells [linsert $cells 0 $inst] }
    }
    foreach inst $cells {
      if {[endpoint_slack $endpoint $side $corner] >= $margin} break
      set old [[$inst getMaster] getName]
      set new [twin $old $step]
      if {$new eq ""} continue
      set guard [expr {$other_corner in $::flow_corners}]
      if {$guard} { set before [sta::worst_slack -corner $other_corner -$other_side] }
      # A register's own data pin has its own checks, so its swap must not leave the worst slack of this side lower.
      set register [[$inst getMaster] isSequential]
      if {$register} { set before_here [sta::worst_slack -corner $corner -$side] }
      replace_cell [$inst getName] $new
      if {($guard && [sta::worst_slack -corner $other_corner -$other_side] < min($before, 0.0))
          || ($register && [sta::worst_slack -corner $corner -$side] < $before_here)} {
        replace_cell [$inst getName] $old
        incr reverted
      } else {
        incr swapped
      }
    }
  }
  return [list $swapped $reverted]
}

if {"slow" in $::flow_corners} {
  lassign [swap_paths max slow 1 min fast] swapped reverted
  puts "eco: $step, $swapped cells swapped to a faster twin for setup, $reverted taken back"
}
if {"fast" in $::flow_corners} {
  lassign [swap_paths min fast -1 max slow] swapped reverted
  puts "eco: $step, $swapped cells swapped to a slower twin for hold, $reverted taken back"
}

eco_report "$step after"
write_db $build/[dict get {vt_func eco_vt_func.odb vt_shift_slow eco_vt_shift_slow.odb vt_shift_fast eco_vt.odb} $step]
