# CLOCK BALANCE
# Every clock leaf of the core clock is brought within half a buffer stage of the latest one, the tiles' registers
# counted one insertion delay behind their clock pins. The four group trees then match each other, each group's
# skew stays within its leaves' own spread, and every port register lands near the mean. A leaf is padded ahead of
# its driver, so the new buffer drives one pin and the leaf keeps its slew.
#
# The caller runs balance_clock_tree with propagated clocks and parasitics for the tree (estimates at the tree
# stage, extracted ones on the routed database), and legalises the new buffers after it.

set balance_buffers_by_load {4 BUFx4_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 1000000 BUFx12_ASAP7_75t_L} ;# most pins driven, cell
set balance_tolerance 10.0 ;# ps, half a padding stage at the slow corner
set balance_spread 15.0 ;# um, half-perimeter of a padded leaf beyond which it gets the strongest buffer
set balance_rounds 12

set view [open $::env(TILE_VIEWS)/tca_tile_slow.lib]
set view_text [read $view]
close $view
# The tile's registers spread between the view's shortest and longest clock path, and the top's registers are aimed
# at the middle of that spread.
foreach side {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $view_text -> path($side)]} {
    error "clock balance: no ${side}_clock_tree_path in the tile's slow view"
  }
}
set balance_tile_insertion [expr {($path(min) + $path(max)) / 2}]
unset view_text path

proc balance_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_arrival {iterm} {
  set times [::clock_arrival::at_vertex [lindex [[balance_pin $iterm] vertices] 0] rise]
  if {![dict exists $times clk slow]} { return "" }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Clock pins below the clk port, through buffers and clock gates, each with the net it sits on and its group.
proc balance_sinks {block} {
  set sinks {}
  set queue [list [list [[$block findBTerm clk] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue [list $output $group] }
      } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set inner $group
        regexp {^u_column_([0-3])\.u_group_gate\.u_icg$} [$inst getName] -> inner
        lappend queue [list [[$inst findITerm GCLK] getNet] $inner]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$master isBlock]} {
        if {[$master getName] eq "tca_tile" && [[$iterm getMTerm] getName] ne "clk"} continue
        lappend sinks [list $iterm $net $group]
      }
    }
  }
  return $sinks
}

# Mean arrival of each leaf net's sinks, in ps at the slow corner.
proc balance_leaves {sinks} {
  global balance_tile_insertion
  set leaves {}
  foreach sink $sinks {
    lassign $sink iterm net group
    set arrival [balance_arrival $iterm]
    if {$arrival eq ""} { error "clock balance: no clock arrival at [[$iterm getInst] getName]" }
    if {[[[$iterm getInst] getMaster] getName] eq "tca_tile"} {
      set arrival [expr {$arrival + $balance_tile_insertion}]
      set key [list tile $iterm]
    } else {
      set key [list net $net]
    }
    dict lappend leaves $key [list $iterm $arrival $group]
  }
  return $leaves
}

proc balance_mean {members} {
  set total 0.0
  foreach member $members { set total [expr {$total + [lindex $member 1]}] }
  return [expr {$total / [llength $members]}]
}

proc balance_report {label leaves} {
  set groups {}
  foreach {key members} $leaves {
    foreach member $members {
      dict lappend groups [expr {[lindex $member 2] eq "" ? "root" : [lindex $member 2]}] [lindex $member 1]
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    puts [format "clock balance: %s, group %s, %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $label $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]]
  }
}

# The pin that a padding buffer goes in front of: the leaf driver's input where the leaf holds sinks only,
# otherwise the leaf's sinks themselves. A tile is padded ahead of the BUFx12 beside its clock pin, because its
# views are written for that buffer's edge; a BUFx4 on the 8.5 fF pin gave 38 ps and slowed every arc by 5 ps.
proc balance_pad_pins {key members} {
  lassign $key kind object
  if {$kind eq "tile"} {
    foreach iterm [[$object getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} { return [list [$driver findITerm A]] }
    }
    return [list $object]
  }
  set driver ""
  set only_sinks 1
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [lsearch -exact [lmap member $members {lindex $member 0}] $iterm] < 0} {
      set only_sinks 0
    }
  }
  if {$only_sinks && $driver ne ""} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} { return [list [$inst findITerm A]] }
    if {[string match ICG* $name] && ![string match u_column_*.u_group_gate.u_icg [$inst getName]]} {
      return [list [$inst findITerm CLK]]
    }
  }
  return [lmap member $members {lindex $member 0}]
}

proc balance_clock_tree {label refresh} {
  global balance_buffers_by_load balance_tolerance balance_spread balance_rounds balance_buffers
  set block [ord::get_db_block]
  set sinks [balance_sinks $block]
  set balance_buffers 0
  for {set round 0} {$round <= $balance_rounds} {incr round} {
    sta::worst_slack_cmd max
    set leaves [balance_leaves $sinks]
    # The target is the latest leaf before padding, so a leaf that overshoots does not pull every other one along.
    if {$round == 0} {
      set target -1e9
      foreach {key members} $leaves { set target [expr {max($target, [balance_mean $members])}] }
      balance_report "$label before" $leaves
    }

    set early {}
    foreach {key members} $leaves {
      if {$target - [balance_mean $members] > $balance_tolerance} { lappend early $key $members }
    }
    set latest -1e9
    foreach {key members} $leaves {
      set mean [balance_mean $members]
      if {$mean > $latest} {
        set latest $mean
        set latest_sink [[lindex $members 0 0] getInst]
      }
    }
    puts [format "clock balance: %s round %d, target %.1f ps, latest leaf %.1f ps at %s, %d of %d leaves early" $label \
      $round $target $latest [$latest_sink getName] [expr {[llength $early] / 2}] [expr {[llength $leaves] / 2}]]
    if {![llength $early] || $round == $balance_rounds} break

    foreach {key members} $early {
      set pins [balance_pad_pins $key $members]
      set net [[lindex $pins 0] getNet]
      set name "clock_balance_${label}_${balance_buffers}"
      foreach {most cell} $balance_buffers_by_load {
        if {[llength $pins] <= $most} break
      }

      # A buffer for several sinks goes to their centre. Where they spread over more than a few microns, or one is a
      # macro's clock pin, it is the strongest: a BUFx4 at one end of a spread leaf gave its far pins 116 ps.
      set xs {}
      set ys {}
      set macro 0
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend xs $pin_x
        lappend ys $pin_y
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
      }
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$macro || $span > $balance_spread} { set cell BUFx12_ASAP7_75t_L }
      insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {balance_pin $iterm}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      incr balance_buffers
    }
    if {$refresh ne ""} { eval $refresh }
  }
  balance_report "$label after" $leaves
  puts "clock balance: $label, $balance_buffers buffers added"
}
