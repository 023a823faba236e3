set group_count 4
set shift_period 4000.0
set max_skew 100.0
set min_separation 800.0

# GROUP MEMBERS
# Every register clock pin and SRAM clock pin is put in the group of the
# shift clock that reaches it. A tile's registers must be in group t mod 4.
set clock_pins [sta::all_registers -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  lappend clock_pins [get_pins [get_full_name $sram]/clk]
}
for {set g 0} {$g < $group_count} {incr g} {
  set early($g) {}
  set late($g) {}
  set members($g) {}
}
set core_only 0
set misplaced {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set groups {}
  set core 0
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[regexp {^shift_clk([0-9]+)$} $clock_name -> g]} { lappend groups $g } elseif {$clock_name eq "clk"} { set core 1 }
  }
  if {![llength $groups]} {
    if {$core} { incr core_only } else { lappend misplaced "$name (no clock)" }
    continue
  }
  if {[llength $groups] > 1} {
    lappend misplaced "$name (groups $groups)"
    continue
  }
  set g [lindex $groups 0]
  if {[regexp {^u_tile_([0-9]+)/} $name -> tile] && $tile % $group_count != $g} {
    lappend misplaced "$name (group $g)"
    continue
  }
  set rise_late [get_property $pin arrival_max_rise]
  set rise_early [get_property $pin arrival_min_rise]
  # OpenSTA gives INF or -INF where no edge arrives, which Tcl reads as a number.
  if {![string is double -strict $rise_late] || ![string is double -strict $rise_early] || [string match -nocase *inf* "$rise_late $rise_early"]} {
    lappend misplaced "$name (no edge arrives)"
    continue
  }
  set owner [expr {[regexp {^(u_tile_[0-9]+)/} $name -> tile_name] ? $tile_name : "top"}]
  lappend members($g) $owner
  lappend late($g) $rise_late
  lappend early($g) $rise_early
}
puts "group clocks: [llength $clock_pins] clock pins, $core_only on clk alone, [llength $misplaced] misplaced"
if {[llength $misplaced]} { fail "group membership: [llength $misplaced] clock pins misplaced, [lrange $misplaced 0 3]" }

# SKEW
# A register's arrival is taken midway between the early and the late arrival
# of the rising shift edge, as sign-off takes clock latency for port skew, and
# skew is the latest minus the earliest. The early-to-late span is printed too:
# it adds the 5% derate of the whole insertion delay, which the timing checks
# take back as clock reconvergence pessimism, so it is not judged.
for {set g 0} {$g < $group_count} {incr g} {
  if {![llength $late($g)]} {
    fail "group $g reaches no register"
    continue
  }
  set latest($g) [tcl::mathfunc::max {*}$late($g)]
  set earliest($g) [tcl::mathfunc::min {*}$early($g)]
  set middles [lmap first $early($g) last $late($g) {expr {($first + $last) / 2}}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  puts [format "group %d: %d registers, rising edge at %.1f to %.1f ps, skew %.1f ps; early to late %.1f to %.1f ps (%.1f ps)" \
    $g [llength $late($g)] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $skew \
    $earliest($g) $latest($g) [expr {$latest($g) - $earliest($g)}]]
  set spans {}
  foreach owner $members($g) middle $middles {
    if {[dict exists $spans $owner]} {
      lassign [dict get $spans $owner] count low high
      dict set spans $owner [list [incr count] [expr {min($low, $middle)}] [expr {max($high, $middle)}]]
    } else {
      dict set spans $owner [list 1 $middle $middle]
    }
  }
  foreach owner [lsort [dict keys $spans]] {
    lassign [dict get $spans $owner] count low high
    puts [format "group %d %s: %d registers, %.1f to %.1f ps" $g $owner $count $low $high]
  }
  if {$skew < $max_skew} {
    puts [format "PASS group %d skew %.1f ps, under %.0f ps" $g $skew $max_skew]
  } else {
    fail [format "group %d skew %.1f ps, limit %.0f ps" $g $skew $max_skew]
  }
}

# SEPARATION
# Group g+1 follows group g one core cycle later, and group 0 follows group 3
# in the next rotation, one shift period after its own edge.
for {set g 0} {$g < $group_count} {incr g} {
  set next [expr {($g + 1) % $group_count}]
  if {![info exists latest($g)] || ![info exists earliest($next)]} continue
  set wrap [expr {$next == 0 ? $shift_period : 0.0}]
  set separation [expr {$earliest($next) + $wrap - $latest($g)}]
  if {$separation >= $min_separation} {
    puts [format "PASS separation %d to %d %.1f ps, at least %.0f ps" $g $next $separation $min_separation]
  } else {
    fail [format "separation %d to %d %.1f ps, limit %.0f ps" $g $next $separation $min_separation]
  }
}
