set failures 0
set results {}

proc verdict {item passed detail} {
  global failures results
  if {!$passed} { incr failures }
  lappend results [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
}

proc skipped {item detail} {
  global results
  lappend results [format "%-4s %-28s %s" skip $item $detail]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc routing_level {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "unknown layer $layer_name" }
  return [$layer getRoutingLevel]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_macro {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "no macro $name" }
  return $inst
}

proc target {name {default ""}} {
  if {[info exists ::targets::$name]} { return [set ::targets::$name] }
  return $default
}

proc run_checks {} {
  foreach variable {CHECK_ODB CHECK_TARGETS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      error "$variable is not set or not readable"
    }
  }
  namespace eval ::targets [list source $::env(CHECK_TARGETS)]
  set compare_settings [target compare_settings 0]
  if {$compare_settings} {
    if {![info exists ::env(CHECK_SETTINGS)] || ![file readable $::env(CHECK_SETTINGS)]} {
      error "CHECK_SETTINGS is not set or not readable, and the targets compare the flow's settings"
    }
    namespace eval ::settings [list source $::env(CHECK_SETTINGS)]
  }
  set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
  if {$stage ni {placed routed}} { error "CHECK_STAGE is $stage, not placed or routed" }
  set ::stage $stage
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(CHECK_ODB) holds no block" }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]

  # UTILIZATION
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![$inst isPlaced]} {
      verdict placement 0 "[plain_name [$inst getName]] is not placed"
      return
    }
  }
  if {[target utilization_pct] ne ""} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    set goal $::targets::utilization_pct
    # The specification's figure is the final database's. A placed database has no clock tree, hold buffers or route
    # repair yet, so it is held to the share that the flow's measured growths predict for it.
    if {$::stage eq "placed" && $compare_settings && [info exists ::settings::final_area_growth]} {
      set goal [expr {$goal * $::settings::placed_area_growth / $::settings::final_area_growth}]
    }
    verdict utilization [expr {abs($utilization - $goal) <= $::targets::utilization_tolerance_pct}] \
      [format "%.1f%% of the core, target %.1f +/- %.1f" $utilization $goal $::targets::utilization_tolerance_pct]
  }
  if {$compare_settings} {
    set setting [expr {100.0 * $::settings::core_utilization}]
    verdict utilization_setting [expr {abs($setting - $::targets::utilization_pct) < 0.05}] [format "settings give %.1f%%" $setting]
  }
  if {[target square_die 0]} {
    verdict square_die [expr {[$die dx] == [$die dy]}] [format "%.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  }

  # THRESHOLD VOLTAGE
  # Fillers, decaps and taps carry no logic and are left out of the count.
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match $::targets::slvt_pattern [$master getName]]} { incr slvt }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict slvt_share [expr {$cells > 0 && $share <= $::targets::slvt_max_pct}] \
    [format "%d of %d cells, %.2f%%, limit %.1f%%" $slvt $cells $share $::targets::slvt_max_pct]

  # PIN SIDES
  set misplaced {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern wanted} $::targets::pin_sides {
      if {[string match $pattern $name]} { set side $wanted; break }
    }
    if {$side eq ""} { lappend misplaced "$name (no rule)"; continue }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { lappend misplaced "$name (no pin shape)"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set found [dict create west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
      south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]]
    if {![dict get $found $side]} { lappend misplaced "$name (not $side)" }
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > [routing_level $::targets::max_routing_layer]} { lappend misplaced "$name (above $::targets::max_routing_layer)" }
    incr checked
  }
  verdict pin_sides [expr {![llength $misplaced] && $checked > 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [lrange $misplaced 0 9]" : "$checked pins"}]

  foreach {name edge} [target centred_pins] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      verdict centred_$name 0 "no placed pin $name"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$edge in {south north}} {
      set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
    } else {
      set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]
    }
    set offset [expr {abs($offset) / $dbu}]
    verdict centred_$name [expr {$offset <= $::targets::centre_tolerance_um}] [format "%.3f um from the middle of the %s edge" $offset $edge]
  }

  # SPINE
  # The spine is the span of the standard-cell rows between the macro rows.
  if {[llength [target macro_rows]]} {
    set spine_y0 [$die yMax]
    set spine_y1 [$die yMin]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set spine_y0 [expr {min($spine_y0, [$box yMin])}]
      set spine_y1 [expr {max($spine_y1, [$box yMax])}]
    }
    if {$spine_y1 <= $spine_y0} { error "the block has no rows" }
  }

  # PIN WINDOWS
  foreach {pattern macro_name} [target pins_under_macros] {
    set macro_box [[find_macro $block $macro_name] getBBox]
    set outside {}
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [plain_name [$bterm getName]]] || ![llength [$bterm getBPins]]} continue
      incr matched
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < [$macro_box xMin] || $x > [$macro_box xMax]} { lappend outside [plain_name [$bterm getName]] }
    }
    verdict "pins_under $pattern" [expr {$matched > 0 && ![llength $outside]}] \
      "$matched pins within the span of $macro_name, outside: [lrange $outside 0 4]"
  }
  if {[llength [target spine_pins]]} {
    set outside {}
    set matched 0
    foreach bterm [$block getBTerms] {
      set name [plain_name [$bterm getName]]
      set listed 0
      foreach pattern $::targets::spine_pins { if {[string match $pattern $name]} { set listed 1 } }
      if {!$listed || ![llength [$bterm getBPins]]} continue
      incr matched
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} { lappend outside $name }
    }
    verdict spine_pins [expr {$matched > 0 && ![llength $outside]}] \
      [format "%d pins within the spine, %.3f to %.3f um, outside: %s" $matched [microns $spine_y0] [microns $spine_y1] [lrange $outside 0 4]]
  }

  # ROUTING LAYERS
  if {$compare_settings} {
    verdict routing_setting [expr {$::settings::max_routing_layer eq $::targets::max_routing_layer}] \
      "settings route to $::settings::max_routing_layer, target $::targets::max_routing_layer"
    verdict supply_pin_setting [expr {$::settings::supply_pin_layer eq $::targets::supply_pin_layer}] \
      "settings put supply pins on $::settings::supply_pin_layer, target $::targets::supply_pin_layer"
  }
  set top_level [routing_level $::targets::max_routing_layer]
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {[$sbox isVia]} continue
        dict set supply_layers [$layer getName] [$layer getRoutingLevel]
      }
    }
  }
  set highest 0
  dict for {name level} $supply_layers { set highest [expr {max($highest, $level)}] }
  verdict supply_grid [expr {$highest > 0 && $highest <= [routing_level $::targets::max_supply_layer]}] \
    "grid on [lsort [dict keys $supply_layers]], top $::targets::max_supply_layer"
  if {[target supply_pin_layer] ne ""} {
    set supply_pins 0
    set wrong_supply {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr supply_pins
          if {[[$box getTechLayer] getName] ne $::targets::supply_pin_layer} { lappend wrong_supply [[$box getTechLayer] getName] }
        }
      }
    }
    verdict supply_pins [expr {$supply_pins > 0 && ![llength $wrong_supply]}] \
      "$supply_pins shapes, [llength $wrong_supply] off $::targets::supply_pin_layer"
  }

  # KEEP-OUT BOXES
  set keep_outs {}
  foreach keep_out [target keep_outs] {
    lassign $keep_out x0 y0 x1 y1 top_layer
    lappend keep_outs [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $top_layer]
  }
  # The spine's centre is taken midway between the macro rows, not from the
  # cell rows, because those are cut to whole rows.
  if {[llength [target spine_keep_out]]} {
    lassign $::targets::spine_keep_out width height top_layer
    set north [[find_macro $block [lindex $::targets::macro_rows 0 0]] getBBox]
    set south [[find_macro $block [lindex $::targets::macro_rows 1 0]] getBBox]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centre_y [expr {([$south yMax] + [$north yMin]) / 2.0}]
    set half_x [expr {$width * $dbu / 2.0}]
    set half_y [expr {$height * $dbu / 2.0}]
    lappend keep_outs [list [expr {round($centre_x - $half_x)}] [expr {round($centre_y - $half_y)}] \
      [expr {round($centre_x + $half_x)}] [expr {round($centre_y + $half_y)}] $top_layer]
  }

  # SIGNAL WIRES
  # Every shape of every routed signal net is held to the top routing layer
  # and kept out of the keep-outs up to their top layer. A via counts on both
  # of its metal layers.
  set routed_nets 0
  set too_high {}
  set intruding {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set path_iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
          } else {
            set level [[$shape getTechLayer] getRoutingLevel]
            set levels [list $level $level]
          }
          lappend shapes [list {*}$levels [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set level [[$sbox getTechLayer] getRoutingLevel]
          set levels [list $level $level]
        }
        lappend shapes [list {*}$levels [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    if {![llength $shapes]} continue
    incr routed_nets
    set name [plain_name [$net getName]]
    foreach shape $shapes {
      lassign $shape bottom top sx0 sy0 sx1 sy1
      if {$top > $top_level} { dict set too_high $name 1 }
      foreach keep_out $keep_outs {
        lassign $keep_out kx0 ky0 kx1 ky1 keep_top
        if {$bottom <= [routing_level $keep_top] && $sx1 > $kx0 && $sx0 < $kx1 && $sy1 > $ky0 && $sy0 < $ky1} {
          dict set intruding $keep_out $name 1
        }
      }
    }
  }
  if {$routed_nets == 0 && $stage eq "placed"} {
    skipped signal_layers "no signal net is routed in a placed database"
    if {[llength $keep_outs]} { skipped keep_out_wires "no signal net is routed in a placed database" }
  } else {
    verdict signal_layers [expr {$routed_nets > 0 && ![dict size $too_high]}] \
      "$routed_nets routed nets, [dict size $too_high] above $::targets::max_routing_layer: [lrange [dict keys $too_high] 0 4]"
    foreach keep_out $keep_outs {
      set nets [expr {[dict exists $intruding $keep_out] ? [dict keys [dict get $intruding $keep_out]] : {}}]
      verdict "keep_out_wires [format %.2f,%.2f [microns [lindex $keep_out 0]] [microns [lindex $keep_out 1]]]" \
        [expr {$routed_nets > 0 && ![llength $nets]}] \
        "[llength $nets] nets on [lindex $keep_out 4] or below inside: [lrange $nets 0 4]"
    }
  }

  # KEEP-OUTS
  foreach keep_out $keep_outs {
    lassign $keep_out bx0 by0 bx1 by1 top_layer
    set label [format "%.2f,%.2f" [microns $bx0] [microns $by0]]
    set intruders {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMax] > $bx0 && [$ibox xMin] < $bx1 && [$ibox yMax] > $by0 && [$ibox yMin] < $by1} {
        lappend intruders [plain_name [$inst getName]]
      }
    }
    verdict "keep_out_cells $label" [expr {![llength $intruders]}] "[llength $intruders] instances inside [lrange $intruders 0 4]"
    set covered 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$bbox xMin] <= $bx0 && [$bbox yMin] <= $by0 && [$bbox xMax] >= $bx1 && [$bbox yMax] >= $by1} { set covered 1 }
    }
    verdict "keep_out_placement $label" $covered "placement blockage [expr {$covered ? "covers it" : "missing"}]"
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set bbox [$obstruction getBBox]
      if {[$bbox xMin] <= $bx0 && [$bbox yMin] <= $by0 && [$bbox xMax] >= $bx1 && [$bbox yMax] >= $by1} {
        lappend blocked [[$bbox getTechLayer] getRoutingLevel]
      }
    }
    set missing {}
    for {set level 1} {$level <= [routing_level $top_layer]} {incr level} {
      if {$level ni $blocked} { lappend missing M$level }
    }
    verdict "keep_out_routing $label" [expr {![llength $missing]}] "unblocked: $missing"
  }

  # MACRO ORIENTATION
  foreach {pattern orientation count} [target macro_orientations] {
    set matched 0
    set wrong {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [plain_name [$inst getName]]]} continue
      incr matched
      if {[$inst getOrient] ne $orientation} { lappend wrong "[plain_name [$inst getName]] [$inst getOrient]" }
    }
    verdict "orientation $pattern" [expr {$matched == $count && ![llength $wrong]}] "$matched of $count macros $orientation, wrong: $wrong"
  }

  # MACRO ROWS AND CHANNELS
  # Rows are listed north of the spine first, each from west to east.
  if {[llength [target macro_rows]]} {
    set faults {}
    set channels {}
    foreach row $::targets::macro_rows side {north south} {
      set previous ""
      foreach name $row {
        set box [[find_macro $block $name] getBBox]
        if {$previous ne ""} {
          set gap [expr {[$box xMin] - [$previous xMax]}]
          lappend channels [list "$previous_name-$name" [microns $gap]]
          if {[$box yMin] != [$previous yMin]} { lappend faults "$name out of line with $previous_name" }
        }
        if {$side eq "north"} {
          lappend channels [list "$name-spine" [microns [expr {[$box yMin] - $spine_y1}]]]
        } else {
          lappend channels [list "spine-$name" [microns [expr {$spine_y0 - [$box yMax]}]]]
        }
        set previous $box
        set previous_name $name
      }
    }
    set widest 0.0
    foreach channel $channels {
      lassign $channel between width
      if {$width <= 0 || $width >= $::targets::max_channel_um} { lappend faults [format "%s %.3f um" $between $width] }
      set widest [expr {max($widest, $width)}]
    }
    verdict channels [expr {![llength $faults]}] \
      [format "%d channels, widest %.3f um, limit %.1f um, faults: %s" [llength $channels] $widest $::targets::max_channel_um [lrange $faults 0 4]]
  }

  # MACROS IN THE SPINE
  foreach {pattern column_macro} [target spine_macros] {
    set column_box [[find_macro $block $column_macro] getBBox]
    set matched 0
    set wrong {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [plain_name [$inst getName]]]} continue
      incr matched
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < [$column_box xMin] || $x > [$column_box xMax] || [$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
        lappend wrong [plain_name [$inst getName]]
      }
    }
    verdict "spine_macro $pattern" [expr {$matched == 1 && ![llength $wrong]}] \
      "$matched macros, in the spine under $column_macro: [expr {[llength $wrong] ? "no" : "yes"}]"
  }

  # SCAN CHAINS
  if {$compare_settings} {
    verdict chain_setting [expr {$::settings::scan_chain_count == $::targets::scan_chain_count}] \
      "settings give $::settings::scan_chain_count chains"
  }
  set macro_lengths {}
  if {[llength [target chain_macro]]} {
    if {![info exists ::env(CHECK_MACRO_ODB)] || ![file readable $::env(CHECK_MACRO_ODB)]} {
      error "CHECK_MACRO_ODB is not set or not readable, and chains pass through [lindex $::targets::chain_macro 0]"
    }
    set macro_db [odb::dbDatabase_create]
    odb::read_db $macro_db $::env(CHECK_MACRO_ODB)
    set macro_block [[$macro_db getChip] getBlock]
    if {[$macro_block getName] ne [lindex $::targets::chain_macro 0]} {
      error "CHECK_MACRO_ODB holds [$macro_block getName], not [lindex $::targets::chain_macro 0]"
    }
    lassign [trace_chains $macro_block $::targets::macro_scan_ports {} macro_visited 0] macro_lengths broken
    if {[llength $broken]} { error "the chains of [$macro_block getName] are broken: [lrange $broken 0 2]" }
    set macro_lengths [dict create {*}[concat {*}[lmap {scan_in scan_out} $::targets::macro_scan_ports length $macro_lengths {list $scan_in $length}]]]
  }
  set visited {}
  lassign [trace_chains $block $::targets::scan_ports $macro_lengths visited 1] lengths broken crossings phase_faults
  set unstitched 0
  foreach inst [$block getInsts] {
    if {[string match $::targets::scan_flop_master [[$inst getMaster] getName]] && ![dict exists $visited [$inst getId]]} { incr unstitched }
  }
  verdict scan_chains [expr {![llength $broken] && [llength $lengths] == $::targets::scan_chain_count && $unstitched == 0}] \
    "[llength $lengths] chains, $unstitched scan flops outside them [lrange $broken 0 4]"
  if {[target group_gate_pattern] ne ""} {
    verdict scan_phases [expr {![llength $broken] && ![llength $phase_faults]}] \
      "$crossings crossings between groups, [llength $phase_faults] faults [lrange $phase_faults 0 2]"
  }

  set balanced [target scan_balance_chains]
  if {![llength $balanced]} {
    for {set k 0} {$k < [llength $lengths]} {incr k} { lappend balanced $k }
  }
  set judged [lmap k $balanced {lindex $lengths $k}]
  if {[llength $judged] == [llength $balanced] && [llength $judged] && [tcl::mathfunc::min {*}$judged] > 0} {
    set longest [tcl::mathfunc::max {*}$judged]
    set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$judged]) / $longest}]
    verdict scan_balance [expr {$spread <= $::targets::scan_balance_pct}] [format "lengths %s, spread %.2f%%" $judged $spread]
  } else {
    verdict scan_balance 0 "chains $balanced not all traced"
  }
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    lappend ::results [format "%-4s %-28s %s" info scan_longest "$longest stages on chain [lsearch -all $lengths $longest], which sets the shift length"]
  }
}

# Each chain is followed from its scan input port. A macro on a chain counts
# with the length of its own chain between the named pins. Where a group gate
# pattern is given, every crossing between groups must run from a later group
# to an earlier one through a lockup latch on the launching group's clock.
proc trace_chains {block ports macro_lengths visited_name check_groups} {
  upvar $visited_name visited
  set visited {}
  set lengths {}
  set broken {}
  set phase_faults {}
  set crossings 0
  set group_pattern [expr {$check_groups ? [target group_gate_pattern] : ""}]
  foreach {scan_in scan_out} $ports {
    set start [$block findBTerm $scan_in]
    if {$start eq "NULL"} { lappend broken "$scan_in missing"; continue }
    set net [$start getNet]
    set length 0
    set launch_group ""
    set latch_group ""
    while 1 {
      lassign [next_stage $net $scan_out] kind item
      if {$kind eq "end"} break
      if {$kind eq "fault"} { lappend broken "$scan_in: $item after $length stages"; break }
      set inst [expr {$kind eq "macro" ? [$item getInst] : $item}]
      set key [expr {$kind eq "macro" ? "[$item getId]m" : [$inst getId]}]
      if {[dict exists $visited $key]} { lappend broken "$scan_in: [plain_name [$inst getName]] twice"; break }
      dict set visited $key 1

      if {$group_pattern ne ""} {
        set clock_pin [expr {$kind eq "macro" ? $::targets::macro_clock_pin : $::targets::clock_pin}]
        set group [clock_group [[$inst findITerm $clock_pin] getNet] $group_pattern]
        set where "$scan_in at [plain_name [$inst getName]]"
        if {$group eq ""} {
          lappend phase_faults "$where: no clock group"
        } elseif {$kind eq "latch"} {
          if {$latch_group ne ""} { lappend phase_faults "$where: two latches in a row" }
          if {$launch_group ne "" && $group != $launch_group} { lappend phase_faults "$where: latch on group $group after group $launch_group" }
          set latch_group $group
        } else {
          if {$launch_group ne "" && $group != $launch_group} {
            if {$latch_group eq ""} {
              lappend phase_faults "$where: group $launch_group to $group without a lockup latch"
            } elseif {$group > $launch_group} {
              lappend phase_faults "$where: group $launch_group to the later group $group"
            }
            incr crossings
          }
          set launch_group $group
          set latch_group ""
        }
      }

      switch $kind {
        flop {
          incr length
          set net [[$inst findITerm $::targets::scan_output_pin] getNet]
        }
        latch {
          set net [[$inst findITerm $::targets::lockup_output_pin] getNet]
        }
        macro {
          lassign [lrange $::targets::chain_macro 1 2] input_name output_name
          regexp {\[([0-9]+)\]$} [[$item getMTerm] getName] -> bit
          set macro_in "$input_name\[$bit\]"
          if {![dict exists $macro_lengths $macro_in]} { lappend broken "$scan_in: no traced chain behind $macro_in"; break }
          incr length [dict get $macro_lengths $macro_in]
          set net [[$inst findITerm "$output_name\[$bit\]"] getNet]
        }
      }
    }
    lappend lengths $length
  }
  return [list $lengths $broken $crossings $phase_faults]
}

# The next stage on a chain: a scan flop, a lockup latch or a chain macro whose
# scan input is on the net, the chain's output port, or a fault. Buffers and
# inverters that repair put on the chain are passed through, up to 16 in a row:
# a tile's chain output crosses the die to the west edge through repeaters and
# hold buffers.
proc next_stage {net scan_out {depth 0}} {
  if {$net eq "NULL"} { return [list fault "an unconnected output"] }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[plain_name [$bterm getName]] eq $scan_out} { lappend found [list end $bterm] }
  }
  set lockup_master [target lockup_master]
  set chain_macro [target chain_macro]
  lassign [target scan_output_gate] gate_master gate_port
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$gate_master ne "" && [string match $gate_master $master] && $depth < 16 && [gated_by $inst $iterm $gate_port]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set stage [next_stage [$output getNet] $scan_out [expr {$depth + 1}]]
          if {[lindex $stage 0] ne "fault"} { lappend found $stage }
        }
      }
    } elseif {[string match $::targets::scan_flop_master $master] && $pin eq $::targets::scan_input_pin} {
      lappend found [list flop $inst]
    } elseif {$lockup_master ne "" && [string match $lockup_master $master] && $pin eq $::targets::lockup_input_pin} {
      lappend found [list latch $inst]
    } elseif {[llength $chain_macro] && $master eq [lindex $chain_macro 0] && [regexp "^[lindex $chain_macro 1]\\\[\[0-9\]+\\\]\$" $pin]} {
      lappend found [list macro $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 16} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set stage [next_stage [$output getNet] $scan_out [expr {$depth + 1}]]
          if {[lindex $stage 0] ne "fault"} { lappend found $stage }
        }
      }
    }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  if {![llength $found]} { return [list fault "no next stage on [plain_name [$net getName]]"] }
  return [list fault "a branch on [plain_name [$net getName]]"]
}

# Whether every other input of a scan output gate comes from the named port,
# through buffers only.
proc gated_by {inst chain_input port} {
  set gated 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $chain_input} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      if {$port in [lmap bterm [$net getBTerms] {plain_name [$bterm getName]}]} break
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || $port ni [lmap bterm [$net getBTerms] {plain_name [$bterm getName]}]} { return 0 }
    set gated 1
  }
  return $gated
}

# The clock group of a clock net: back through buffers, inverters and clock
# gates to the group gate that drives it, or empty.
proc clock_group {net pattern} {
  global group_of_net
  set passed {}
  set group ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists group_of_net([$net getId])]} {
      set group $group_of_net([$net getId])
      break
    }
    lappend passed [$net getId]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[regexp $pattern [plain_name [$inst getName]] -> group]} break
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  foreach id $passed { set group_of_net($id) $group }
  return $group
}

if {[catch run_checks message]} {
  puts "check_floorplan: ERROR $message"
  exit 2
}
foreach line $results { puts $line }
if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
if {$stage eq "placed"} {
  puts "check_floorplan: PASS (placed database, signal routing not judged)"
} else {
  puts "check_floorplan: PASS"
}
exit 0
