# CLOCKS
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Group g's gate opens for one clk cycle in four, g cycles after group 0, so
# its output rises on clk edge 2g+1 and again on edge 2g+9.
set group_gate_name {u_column_([0-3])\.u_group_gate\.u_icg}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {![regexp "^$group_gate_name\$" [get_full_name $gate] -> group]} continue
  set rise [expr {2 * $group + 1}]
  create_generated_clock -name shift_clk$group -source [get_ports clk] -master_clock clk \
    -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] [get_pins -of_objects $gate -filter "direction == output"]
}
set_clock_uncertainty -setup 120 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk*]

# CASE ANALYSIS
set_case_analysis 1 [get_ports test_mode] ;# test clocking and reset bypass on
set_case_analysis 1 [get_ports scan_en] ;# every scan flop selects SI

source [file join [file dirname [info script]] tca_cluster_common.tcl]

# RESET
# rst_n is asserted asynchronously into the reset synchronizer. Its recovery
# path is bounded at one clock period and its removal is left to the
# synchronizer, so hold is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# Chain 8g+k (k = 0 to 7) shifts on group g's clock. A top chain starts and ends
# on the clocks of its first and last registers, which are another group's
# where flops were lent to balance it, and the tester applies and strobes it on
# those phases (the chain order file gives them). Until the chains are stitched
# its ports take its own group's clock.
proc chain_end_clock {pins own} {
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set cell [get_cells [get_full_name [$pin instance]]]
    set clock_pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
    if {![llength $clock_pins]} continue
    foreach clock [get_property $clock_pins clocks] {
      if {[string match shift_clk* [get_name $clock]]} { return [get_name $clock] }
    }
  }
  return $own
}

foreach group {0 1 2 3} {
  set chains {}
  for {set k 0} {$k < 8} {incr k} {
    lappend chains [expr {8 * $group + $k}]
  }
  set scan_clock [at_mean_arrival shift_clk$group]
  set inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
  set outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
  set_input_delay {*}$scan_clock -max 1600 $inputs
  set_input_delay {*}$scan_clock -min 0 $inputs
  set_output_delay {*}$scan_clock -max 1600 $outputs
  set_output_delay {*}$scan_clock -min 0 $outputs

  set chain [expr {32 + $group}]
  set input [get_ports "scan_in\[$chain\]"]
  set output [get_ports "scan_out\[$chain\]"]
  set head [chain_end_clock [get_fanout -from $input -endpoints_only -flat] shift_clk$group]
  set tail [chain_end_clock [get_fanin -to $output -startpoints_only -flat] shift_clk$group]
  set_input_delay {*}[at_mean_arrival $head] -max 1600 $input
  set_input_delay {*}[at_mean_arrival $head] -min 0 $input
  set_output_delay {*}[at_mean_arrival $tail] -max 1600 $output
  set_output_delay {*}[at_mean_arrival $tail] -min 0 $output
}
