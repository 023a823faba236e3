# CLOCK GATE ENABLES
# OpenSTA passes no rising edge through an ICG whose enable is held at 1, so the constraints' case analysis would
# leave every register behind the group gates untimed. As in sign-off and the project's timing scripts, each gate's
# ENA and SE stay at X while the constraints are read, and an enable that its logic drives to 0 is set back to 0.
proc release_gate_enables {} {
  set ::gate_enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {ENA SE}} { lappend ::gate_enables $pin }
    }
  }
  if {![llength $::gate_enables]} { error "gate enables: no clock gate found" }
  suppress_msg 1521
  set_logic_dc $::gate_enables
}

proc hold_closed_gates {} {
  set held_closed {}
  foreach pin $::gate_enables {
    set drivers [lsearch -all -inline -not -exact [get_fanin -flat -to $pin -pin_levels 1 -trace_arcs all] $pin]
    if {[lsort -unique [lmap driver $drivers {sta::pin_sim_logic_value $driver}]] eq "0"} { lappend held_closed $pin }
  }
  if {[llength $held_closed]} { set_case_analysis 0 $held_closed }
  puts "gate enables: [llength $::gate_enables] left at X, [llength $held_closed] held closed"
}
