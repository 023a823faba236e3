source flow/common/asap7_liberty.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

# The stage runs as one session a step, each on the last one's database. The group clocks of the shift constraints
# take a mixed latency with both corners loaded, so the shift steps load one corner each.
set step $::env(ECO_STEP)
set build $::env(CLUSTER_BUILD)
set mode [dict get {clock func func func shift_slow shift shift_fast shift} $step]
read_db $build/[dict get {clock route.odb func eco_clock.odb shift_slow eco_func.odb shift_fast eco_shift_slow.odb} $step]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source flow/common/parasitics_asap7.tcl
source flow/cluster/route_layers.tcl
set block [ord::get_db_block]

# ROUTED PARASITICS
# The routed database is extracted once. Each step estimates every net from placement and then reads the extraction
# over it, so that the nets which the ECO adds or changes keep an estimate.
set spef $build/eco_routed.spef
if {$step eq "clock"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}
proc routed_parasitics {} {
  global spef
  estimate_parasitics -placement
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}
routed_parasitics

# CONSTRAINTS
# Read after the parasitics, since the port budgets count from registers chosen by their clock arrival.
set ::clock_tree_built 1
read_sdc constraints/tca_cluster_$mode.sdc
set_propagated_clock [all_clocks]
eco_report "$step before"

eco_snapshot
global_route -start_incremental

switch $step {
  clock {
    # TIE CELLS
    # One tie cell held the four group gates' test enables across the die.
    # repair_tie_fanout leaves the estimator inconsistent (EST-0104 in the next buffer command) until the
    # parasitics are set again.
    foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
      repair_tie_fanout -separation 1 $tie
    }
    routed_parasitics

    # CLOCK SLEW
    # A padding buffer that drives its leaf's flops directly can sit far from some of them. Such drivers move up a
    # size until every clock pin they drive is within 50 ps at the slow corner (the limit is 60 ps at the typical one).
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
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
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        replace_cell $name [lindex $sizes $index+1]
        incr resized
      }
      puts "eco: clock slew round $round, [dict size $drivers] drivers of clock pins over 50 ps, $resized resized"
      if {!$resized} break
      routed_parasitics
    }
  }
  func {
    # DESIGN RULES AND TIMING
    # Buffer removal is left out, since it would take back hold buffers. The
    # hold margin is 15 ps: with 10, the full reroute that follows took one
    # read-stream port path (rd7_data[4]) from its 10 ps margin to -3.4 ps at FF.
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -hold -hold_margin 15 -skip_pin_swap
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  }
  shift_slow {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
    repair_timing -hold -hold_margin 10 -skip_pin_swap
  }
  shift_fast {
    repair_timing -hold -hold_margin 10 -skip_pin_swap
  }
}

eco_legalise
eco_unroute_changed $step
global_route -end_incremental -congestion_report_file $build/congestion_eco_$step.rpt
eco_report "$step after, changed nets estimated"
write_db $build/eco_$step.odb
