source scripts/slack_session.tcl

# CONNECTIONS
# One line per signal net: the net, then its sorted instance pins and ports,
# each instance pin with its master. A net whose line differs from the
# reference's, or that the reference lacks, is changed. This covers new and
# resized cells, spliced drivers and loads, and new clock sinks.
set connections {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]"
  }
  dict set connections [$net getName] [lsort $pins]
}
if {[info exists ::env(SLACK_NETLIST_OUT)]} {
  set stream [open $::env(SLACK_NETLIST_OUT) w]
  dict for {net pins} $connections { puts $stream "$net\t[join $pins { }]" }
  close $stream
}

set changed_nets {}
if {[info exists ::env(SLACK_REFERENCE)] && $::env(SLACK_REFERENCE) ne ""} {
  set reference {}
  set stream [open $::env(SLACK_REFERENCE)]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] net pins
    dict set reference $net $pins
  }
  close $stream
  if {![dict size $reference]} { error "endpoint slack: reference $::env(SLACK_REFERENCE) lists no net" }
  dict for {net pins} $connections {
    if {![dict exists $reference $net] || [dict get $reference $net] ne [join $pins { }]} { lappend changed_nets $net }
  }
  puts "connections: [llength $changed_nets] of [dict size $connections] nets differ from the reference"
}

# PORT REFERENCE
# The port budgets count from the register nearest the mean clock arrival,
# which new registers can move, so it is recorded for the comparison.
puts [format "worst: %s %s setup %.2f ps, hold %.2f ps" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  set arrival [expr {[lindex [dict values [dict get $arrivals $clock]] 0] * 1e12}]
  lappend references [format "# reference\t%s\t%s\t%.2f" $clock $label $arrival]
}

# CLOCK TREE BELOW A NET
# The registers and blocks that a clock net reaches through the tree's buffers and gates.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set onward {}
      if {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} { lappend onward $next }
        }
      }
      if {![llength $onward]} {
        lappend leaves $inst
        continue
      }
      foreach next $onward {
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend nets $next
      }
    }
  }
  return [lsort -unique $leaves]
}

# CHANGED CONES
# The data cone is the fan-out, to endpoints, of every pin on a changed net
# that carries no clock. Below a changed clock net (most often a leaf that
# gained a sink), the checks of the registers and blocks that it clocks and
# the fan-out of their outputs are clock-changed.
set data_seeds {}
set clock_nets {}
foreach name $changed_nets {
  set net [$block findNet $name]
  set pins [lmap iterm [$net getITerms] {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lappend pins {*}[lmap bterm [$net getBTerms] {sta::find_pin [$bterm getName]}]
  if {[llength [lsearch -all -inline -not -exact $pins NULL]] != [llength $pins]} {
    error "endpoint slack: a pin of changed net $name is not in the timing graph"
  }
  if {[llength [get_pins -quiet $pins -filter "is_clock"]]} {
    lappend clock_nets $name
    foreach inst [clock_leaves $net] {
      set sink [get_cells [$inst getName]]
      foreach other [get_pins -of_objects $sink -filter "direction == input"] {
        set clock_sinks([get_full_name $other]) 1
      }
      lappend clock_seeds {*}[get_pins -of_objects $sink -filter "direction == output"]
    }
  } else {
    lappend data_seeds {*}$pins
  }
}
foreach pin [expr {[llength $data_seeds] ? [get_fanout -from $data_seeds -endpoints_only -flat] : {}}] {
  set data_cone([get_full_name $pin]) 1
}

# REROUTED AND RE-EXTRACTED NETS
# A net whose pins stayed but whose wire was routed again, or whose extraction changed because a new wire runs beside
# it, changes its own delay and its driver's load (SLACK_WIRES lists both kinds). Behind a data net the endpoints form
# a cone of their own. A clock net of the list is only counted: a new neighbour moves a whole group's clock by a
# fraction of a picosecond, so its registers stay in the comparison, and a move that it causes is listed with the
# arrival and required times that explain it.
set wire_seeds {}
set wires 0
set wire_clocks 0
if {[info exists ::env(SLACK_WIRES)] && $::env(SLACK_WIRES) ne ""} {
  set stream [open $::env(SLACK_WIRES)]
  set names [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
  close $stream
  if {![llength $names]} { error "endpoint slack: $::env(SLACK_WIRES) lists no net" }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "endpoint slack: net $name of $::env(SLACK_WIRES) is not in the database" }
    if {[$net isSpecial] || $name in $changed_nets} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr wire_clocks
      continue
    }
    incr wires
    lappend wire_seeds {*}[lmap iterm [$net getITerms] {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lappend wire_seeds {*}[lmap bterm [$net getBTerms] {sta::find_pin [$bterm getName]}]
  }
}
foreach pin [expr {[llength $wire_seeds] ? [get_fanout -from $wire_seeds -endpoints_only -flat] : {}}] {
  set wire_cone([get_full_name $pin]) 1
}
puts "wires: $wires data nets and $wire_clocks clock nets, not followed, with the same pins and a new wire or\
  extraction, [array size wire_cone] endpoints behind the data nets"
foreach pin [expr {[info exists clock_seeds] ? [get_fanout -from $clock_seeds -endpoints_only -flat] : {}}] {
  set clock_sinks([get_full_name $pin]) 1
}
puts "cones: [llength $data_seeds] data pins and [llength $clock_nets] clock nets changed, [array size data_cone] data endpoints"

# ENDPOINT SLACK
# Slack, arrival and required time of the worst path at the pin, in ps, over
# every clock and path group. An unconstrained side is written as inf.
set rows {}
set counts {data 0 clock 0 wire 0 - 0}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set slacks {}
  set times {}
  foreach side {max min} {
    set path [sta::vertex_worst_slack_path $vertex $side]
    if {$path eq "NULL" || abs([$path slack]) > 1} {
      lappend slacks inf
      lappend times inf inf
      continue
    }
    lappend slacks [format %.2f [expr {[$path slack] * 1e12}]]
    lappend times [format %.2f [expr {[$path arrival] * 1e12}]] [format %.2f [expr {[$path required] * 1e12}]]
  }
  if {[info exists data_cone($name)]} {
    set change data
  } elseif {[info exists clock_sinks($name)]} {
    set change clock
  } elseif {[info exists wire_cone($name)]} {
    set change wire
  } else {
    set change -
  }
  dict incr counts $change
  lappend rows [join [list $name {*}$slacks {*}$times $change] \t]
}
if {![llength $rows]} { error "endpoint slack: no endpoint in $mode at $corner" }

set stream [open $::env(SLACK_OUT) w]
puts $stream [join {endpoint setup_ps hold_ps setup_arrival_ps setup_required_ps hold_arrival_ps hold_required_ps change} \t]
foreach line $references { puts $stream $line }
foreach row [lsort $rows] { puts $stream $row }
close $stream
puts "endpoints: $mode $corner [llength $rows], [dict get $counts data] in data cones, [dict get $counts clock] clock-changed only,\
  [dict get $counts wire] behind new wires or extraction only"
