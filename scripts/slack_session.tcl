source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl
if {[llength $flow_corners] != 1} { error "slack session: FLOW_CORNERS must name one corner, not '$flow_corners'" }
foreach variable {SLACK_ODB SLACK_SPEF} {
  if {![file readable $::env($variable)]} { error "slack session: $variable $::env($variable) is missing" }
}
read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)
set block [ord::get_db_block]

# CLOCK GATES HELD OPEN
# As in flat timing, every clock gate enable is left at X while the
# constraints are read, because OpenSTA passes no rising edge through a gate
# whose enable is held at 1. An enable driven to 0 is set back to 0.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} { lappend gate_enables $pin }
  }
}
suppress_msg 1521
set_logic_dc $gate_enables

set mode $::env(SLACK_MODE)
set corner [lindex $flow_corners 0]
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_$mode.sdc

set held_closed {}
foreach pin $gate_enables {
  set drivers [lsearch -all -inline -not -exact [get_fanin -flat -to $pin -pin_levels 1 -trace_arcs all] $pin]
  if {[lsort -unique [lmap driver $drivers {sta::pin_sim_logic_value $driver}]] eq "0"} { lappend held_closed $pin }
}
if {[llength $held_closed]} { set_case_analysis 0 $held_closed }
set_propagated_clock [all_clocks]
