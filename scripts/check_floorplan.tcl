set failures 0
set results {}

proc verdict {item passed detail} {
  global failures results
  if {!$passed} { incr failures }
  lappend results [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc routing_level {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "unknown layer $layer_name" }
  return [$layer getRoutingLevel]
}

proc run_checks {} {
  foreach variable {CHECK_ODB CHECK_TARGETS CHECK_SETTINGS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      error "$variable is not set or not readable"
    }
  }
  namespace eval ::targets [list source $::env(CHECK_TARGETS)]
  namespace eval ::settings [list source $::env(CHECK_SETTINGS)]
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(CHECK_ODB) holds no block" }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # UTILIZATION
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {![$inst isPlaced]} {
      verdict placement 0 "[plain_name [$inst getName]] is not placed"
      return
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set target $::targets::utilization_pct
  verdict utilization [expr {abs($utilization - $target) <= $::targets::utilization_tolerance_pct}] \
    [format "%.1f%% of the core, target %.1f +/- %.1f" $utilization $target $::targets::utilization_tolerance_pct]
  set setting [expr {100.0 * $::settings::core_utilization}]
  verdict utilization_setting [expr {abs($setting - $target) < 0.05}] [format "settings give %.1f%%" $setting]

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
    set level [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$level > [routing_level $::targets::max_routing_layer]} { lappend misplaced "$name (above $::targets::max_routing_layer)" }
    incr checked
  }
  verdict pin_sides [expr {![llength $misplaced] && $checked > 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [lrange $misplaced 0 9]" : "$checked pins"}]

  foreach {name edge} $::targets::centred_pins {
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
    set offset [expr {abs($offset) / [$block getDbUnitsPerMicron]}]
    verdict centred_$name [expr {$offset <= $::targets::centre_tolerance_um}] [format "%.3f um from the middle of the %s edge" $offset $edge]
  }

  # ROUTING LAYERS
  verdict routing_setting [expr {$::settings::max_routing_layer eq $::targets::max_routing_layer}] \
    "settings route to $::settings::max_routing_layer, target $::targets::max_routing_layer"
  verdict supply_pin_setting [expr {$::settings::supply_pin_layer eq $::targets::supply_pin_layer}] \
    "settings put supply pins on $::settings::supply_pin_layer, target $::targets::supply_pin_layer"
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
  verdict supply_grid [expr {$highest > 0 && $highest <= $top_level}] "grid on [lsort [dict keys $supply_layers]]"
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

  # KEEP-OUTS
  foreach keep_out $::targets::keep_outs {
    lassign $keep_out x0 y0 x1 y1 top_layer
    set dbu [$block getDbUnitsPerMicron]
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    lassign $box bx0 by0 bx1 by1
    set intruders 0
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMax] > $bx0 && [$ibox xMin] < $bx1 && [$ibox yMax] > $by0 && [$ibox yMin] < $by1} { incr intruders }
    }
    verdict "keep_out_cells $x0,$y0" [expr {$intruders == 0}] "$intruders cells inside"
    set covered 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$bbox xMin] <= $bx0 && [$bbox yMin] <= $by0 && [$bbox xMax] >= $bx1 && [$bbox yMax] >= $by1} { set covered 1 }
    }
    verdict "keep_out_placement $x0,$y0" $covered "placement blockage [expr {$covered ? "covers it" : "missing"}]"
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
    verdict "keep_out_routing $x0,$y0" [expr {![llength $missing]}] "unblocked: $missing"
  }

  # MACRO ORIENTATION
  foreach {pattern orientation} $::targets::macro_orientations {
    set matched 0
    set wrong {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [plain_name [$inst getName]]]} continue
      incr matched
      if {[$inst getOrient] ne $orientation} { lappend wrong "[plain_name [$inst getName]] [$inst getOrient]" }
    }
    verdict "orientation $pattern" [expr {$matched > 0 && ![llength $wrong]}] "$matched macros, wrong: $wrong"
  }

  # SCAN CHAINS
  verdict chain_setting [expr {$::settings::scan_chain_count == $::targets::scan_chain_count}] \
    "settings give $::settings::scan_chain_count chains"
  set visited {}
  set lengths {}
  set broken {}
  foreach {scan_in scan_out} $::targets::scan_ports {
    set start [$block findBTerm $scan_in]
    if {$start eq "NULL"} { lappend broken "$scan_in missing"; continue }
    set net [$start getNet]
    set length 0
    while 1 {
      lassign [next_stage $net $scan_out] kind item
      if {$kind eq "end"} break
      if {$kind ne "flop"} { lappend broken "$scan_in: $item after $length flops"; break }
      if {[dict exists $visited [$item getId]]} { lappend broken "$scan_in: [plain_name [$item getName]] twice"; break }
      dict set visited [$item getId] 1
      incr length
      set net [[$item findITerm $::targets::scan_output_pin] getNet]
    }
    lappend lengths $length
  }
  set unstitched 0
  foreach inst [$block getInsts] {
    if {[string match $::targets::scan_flop_master [[$inst getMaster] getName]] && ![dict exists $visited [$inst getId]]} { incr unstitched }
  }
  verdict scan_chains [expr {![llength $broken] && [llength $lengths] == $::targets::scan_chain_count && $unstitched == 0}] \
    "[llength $lengths] chains, $unstitched scan flops outside them [lrange $broken 0 4]"
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
    verdict scan_balance [expr {$spread <= $::targets::scan_balance_pct}] [format "lengths %s, spread %.2f%%" $lengths $spread]
  } else {
    verdict scan_balance 0 "no chain traced"
  }
}

# The next stage on a chain: a scan flop whose scan input is on the net, the chain's output port, or a fault.
# Buffers and inverters that repair put on the chain are passed through.
proc next_stage {net scan_out {depth 0}} {
  if {$net eq "NULL"} { return [list fault "an unconnected output"] }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[plain_name [$bterm getName]] eq $scan_out} { lappend found [list end $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::targets::scan_flop_master $master] && [[$iterm getMTerm] getName] eq $::targets::scan_input_pin} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 6} {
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

if {[catch run_checks message]} {
  puts "check_floorplan: ERROR $message"
  exit 2
}
foreach line $results { puts $line }
if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
