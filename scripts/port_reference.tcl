# Mean clock arrival at the registers behind each input stream, against the
# port reference that the constraints count the budgets from, on the cluster's
# final database at SS, midway between early and late arrival.
source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl
set mode $::env(REFERENCE_MODE)
read_db $::env(REFERENCE_ODB)
read_spef $::env(REFERENCE_SPEF)

# CLOCK GATES HELD OPEN
# A gate whose enable is held at 1 passes no rising edge in OpenSTA, so every
# enable is left at X, as in flat timing, and the registers behind the group
# gates keep their arrivals.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} { lappend gate_enables $pin }
  }
}
suppress_msg 1521
set_logic_dc $gate_enables

set ::clock_tree_built 1
read_sdc constraints/tca_cluster_$mode.sdc
set_propagated_clock [all_clocks]

# ARRIVALS
set arrivals {}
dict for {clock registers} [::clock_arrival::latencies] {
  dict for {pin corners} $registers {
    dict set arrivals $pin [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}
if {![dict size $arrivals]} { error "port reference: no register clock pin has an arrival in $mode" }
set reference [mean_clock_arrival clk]
puts [format "reference: %s, %.1f ps" $mode $reference]

set worst 0.0
foreach stream {res_ready req_ready cmd_valid {cmd_data*} {rd*_valid} {rd*_data*}} {
  set clock_pins {}
  foreach endpoint [get_fanout -from [get_ports $stream] -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[get_property $pin lib_pin_name] eq "CLK" && [dict exists $arrivals $pin]} { lappend clock_pins $pin }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} { error "port reference: no clocked register behind $stream in $mode" }
  set values [lmap pin $clock_pins {dict get $arrivals $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst [expr {max($worst, abs($mean - $reference))}]
  puts [format "stream: %-10s %4d registers, mean %.1f ps (%.1f to %.1f), %+.1f ps from the reference" \
    $stream [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$mean - $reference}]]
}
puts [format "result: %s, largest distance from the reference %.1f ps" $mode $worst]
