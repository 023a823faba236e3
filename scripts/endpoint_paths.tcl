source scripts/slack_session.tcl

# PATHS
# The worst path of each listed endpoint with its clock paths expanded. Where
# the path starts at a latch that was given time, the path into the latch's D
# follows, since the time given moves with the arrival at D.
set stream [open $::env(PATHS_LIST)]
set requests [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
close $stream
if {![llength $requests]} { error "endpoint paths: $::env(PATHS_LIST) lists no endpoint" }

sta::redirect_file_begin $::env(PATHS_OUT)
foreach request $requests {
  lassign [split $request \t] check name
  set side [dict get {setup max hold min} $check]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    sta::redirect_file_end
    error "endpoint paths: $name is not a pin or port"
  }
  puts "path\t$check\t$name"
  report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  set path_end [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  if {$path_end eq ""} continue
  set start [get_property [get_property $path_end startpoint] full_name]
  set cell [get_cells -quiet [file dirname $start]]
  if {$cell ne "" && [string match {D[HL]L*} [get_property $cell ref_name]]} {
    puts "latch\t$check\t[get_full_name $cell]/D"
    report_checks -to [get_pins [get_full_name $cell]/D] -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  }
}
sta::redirect_file_end
puts "endpoint paths: [llength $requests] endpoints reported"
