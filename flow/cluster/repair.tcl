source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

# Every repair that adds or moves a cell is made here, on the global routes, so that the block is routed in detail
# once. The stage runs as one session a step, each on the last one's database. The group clocks of the shift
# constraints take a mixed latency with both corners loaded, so the shift steps load one corner each.
set step $::env(REPAIR_STEP)
set build $::env(CLUSTER_BUILD)
set mode [dict get {clock func func func shift_slow shift shift_fast shift} $step]
read_db $build/[dict get {clock global_route.odb func repair_clock.odb shift_slow repair_func.odb shift_fast repair_shift_slow.odb} $step]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source flow/common/parasitics_asap7.tcl
source flow/cluster/route_layers.tcl
set block [ord::get_db_block]

# GLOBAL ROUTES
# Each step routes the block globally afresh and repairs on that estimate. The incremental router stopped on the
# first step's 7,821 hold buffers (GRT-0183, heap underflow in 3D maze routing), so no step routes incrementally; the
# detailed route routes globally once more after the last one. The estimate is written out and read back over
# placement estimates, so that only the nets which a repair changes fall back to placement estimates: with the global
# router as the resizer's source, hold repair had not finished its first pass after 4 minutes.
pin_access
global_route -congestion_iterations 10 -congestion_report_file $build/congestion_repair_$step.rpt
set spef $build/repair_$step.spef
estimate_parasitics -global_routing -spef_file $spef

# With several corners loaded, one file is written for each, named after it.
proc route_parasitics {} {
  global spef
  estimate_parasitics -placement
  if {[llength $::flow_corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $::flow_corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
route_parasitics

# CONSTRAINTS
# Read after the parasitics, since the port budgets count from registers chosen by their clock arrival.
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_$mode.sdc
set_propagated_clock [all_clocks]

# MARGINS FROM THE ESTIMATE-TO-ROUTE SPREAD
# On the c846882 databases the global-route estimate against the routed extraction read, at endpoints that missed
# in either: func hold at FF up to 20.0 ps hopeful (median 4.4), func setup at SS pessimistic; shift setup at SS up
# to 71.0 ps hopeful on the ready inputs (median 22.8), 39 ps of it in the clocks, since the group trees route 63 ps
# faster than their estimate and the clock controller's branch, the port reference in shift, 24 ps; shift hold at
# FF pessimistic but for one endpoint (3.7 ps). The repair takes those spreads as margins. In shift the ready and
# stream inputs are repaired against budgets tightened by the clock part alone, so that the other shift paths are
# not sized against a spread that they do not have.
# On the 52f1d10 databases the func hold spread over the 11,870 endpoints within 40 ps at FF read a median of 0.1 ps,
# 10.7 ps at the 99th percentile and 27.4 ps at most, on a column 0 to result arbiter path whose capture clock is
# 100 ps later than its launch. A 30 ps margin took more than 8,379 hold buffers and stopped the resizer at its buffer
# limit, so the margin stays at 20 ps and the few paths past it are left to the capturing register's threshold-voltage
# swap after the route (eco_vt.tcl).
set hold_margin [dict get {clock 0 func 20 shift_slow 10 shift_fast 10} $step]
set setup_margin [dict get {clock 0 func 0 shift_slow 10 shift_fast 0} $step]
if {$mode eq "shift"} {
  foreach {ports budget} [list [get_ports {cmd_valid cmd_data* res_ready req_ready}] 450 [get_ports {rd*_valid rd*_data*}] 400] {
    set_input_delay {*}$outside -max [expr {$budget + 40}] $ports
  }
}

# The views hide the tiles' registers, so the port reference here is the mean over the top's registers, which lay
# 11.5 ps after flat timing's on the first build of this flow, where flat timing read -7.3 ps of hold at SS on
# scan_in[34]. In func every input is repaired for hold against the specification's bound on that difference.
if {$mode eq "func"} {
  set_input_delay {*}$outside -min -15 [get_ports {cmd_valid cmd_data* res_ready req_ready rd*_valid rd*_data* scan_in*}]
}
eco_report "$step before"

# The resizer legalises each tie cell that it makes, which crashed (signal 8 in Opendp::pointOffMacro) until the
# detailed placer had been set up in the session. Every cell is legal already, so none moves.
detailed_placement

eco_snapshot

# Hold cells go beside the register or macro pin that they delay, so that the wire before them stays driven by its
# own driver and the cells drive short wires. A cell whose loads are all registers, macro pins or hold cells already
# moved is set at their centre, from the register back along each chain.
proc hold_cells_beside_registers {before} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set cells [$inst getName] $inst }
  }
  set moved {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set progress 0
    dict for {name inst} $cells {
      if {[dict exists $moved $name]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      if {$output eq "" || $output eq "NULL"} continue
      set xs {}
      set ys {}
      set ready 1
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {![$master isSequential] && ![$master isBlock] && ![dict exists $moved [$load getName]]} { set ready 0; break }
        if {[$master isBlock]} {
          lassign [$iterm getAvgXY] found x y
          lappend xs $x
          lappend ys $y
          continue
        }
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {!$ready || ![llength $xs]} continue
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set moved $name 1
      incr progress
    }
    if {!$progress} break
  }
  puts "repair: [dict size $cells] hold cells, [dict size $moved] set beside their registers"
}

proc names_now {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

switch $step {
  clock {
    # TIE CELLS
    # One tie cell held the four group gates' test enables across the die.
    # repair_tie_fanout leaves the estimator inconsistent (EST-0104 in the next buffer command) until the
    # parasitics are set again.
    foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
      repair_tie_fanout -separation 1 $tie
    }
    route_parasitics

    # CLOCK SLEW
    # A padding buffer that drives its leaf's flops directly can sit far from some of them. Such drivers move up a
    # size until every clock pin they drive is within 50 ps at the slow corner (the limit is 60 ps at the typical one).
    # The ladder keeps each driver's threshold voltage. A wire buffer of repair, BUFx6f in SLVT, once drove a leaf
    # flop 76 um away at 63.5 ps of slew at TT and was passed over while the ladder named LVT masters alone.
    set sizes {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f}
    for {set round 0} {$round < 3} {incr round} {
      set drivers {}
      foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] <= 50.0} continue
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
        }
      }
      set resized 0
      dict for {name inst} $drivers {
        if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_(?:L|R|SL))$} [[$inst getMaster] getName] -> size flavour]} continue
        set index [lsearch -exact $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        replace_cell $name [lindex $sizes $index+1]_$flavour
        incr resized
      }
      puts "repair: clock slew round $round, [dict size $drivers] drivers of clock pins over 50 ps, $resized resized"
      if {!$resized} break
    }

    # A pin that is still over sits at the end of a long wire, where the wire and not its driver sets the edge. The
    # ladder took the driver of u_column_3.res_probes_q[3], 78 um from its flop, to BUFx16f and the pin still read
    # 64.7 ps at TT after the route. The pins of one net that are still over get a buffer of their own at their centre.
    # The resizes leave the estimator inconsistent (EST-0104 in the next buffer command) until the parasitics are set
    # again.
    route_parasitics
    set far {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[get_property $pin slew_max_rise] <= 50.0} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      dict lappend far [[$iterm getNet] getName] $pin
    }
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    dict for {net pins} $far {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -buffer_name clock_slew_buffer_$split \
        -net_name clock_slew_net_$split -location [list $x $y]
      incr split
    }
    puts "repair: clock slew, [llength [concat {*}[dict values $far]]] clock pins on $split nets given a buffer beside them"
  }
  func {
    # DESIGN RULES AND TIMING
    # Buffer removal is left out, since it would take back hold buffers. Threshold voltage is left to the routed
    # database, where a swap keeps every wire.
    repair_design -slew_margin 20 -cap_margin 20
    set before [names_now]
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -max_buffer_percent 40
    hold_cells_beside_registers $before
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_vt_swap

    # The step ended 2.5 ps short of its hold margin on the 52f1d10 build, after the setup sizing and the moves
    # beside registers, so hold is repaired once more.
    set before [names_now]
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -max_buffer_percent 40
    hold_cells_beside_registers $before
  }
  shift_slow {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_vt_swap
    set before [names_now]
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -max_buffer_percent 40
    hold_cells_beside_registers $before
  }
  shift_fast {
    set before [names_now]
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -max_buffer_percent 40
    hold_cells_beside_registers $before
  }
}

eco_legalise
eco_report "$step after, changed nets estimated"

# GLOBAL ROUTE FOR THE DETAILED ROUTE
# The repairs left the global routes of the nets that they changed out of date, so after the last step the block is
# routed globally once more, and the detailed route reads the guides in a session of its own, as it reads the global
# route stage's. Routed in the same session as its global route, the detailed router took M8 for 18 nets beside the
# keep-out.
if {$step eq "shift_fast"} {
  pin_access
  global_route -congestion_iterations 10 -congestion_report_file $build/congestion_final.rpt -verbose
}
write_db $build/repair_$step.odb
