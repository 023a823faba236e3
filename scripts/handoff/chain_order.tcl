read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
set design [$block getName]

set scan_flop_master SDFH*
set lockup_master {D[HL]Lx*_ASAP7_75t_*}
set chain_macro tca_tile
set group_gate_pattern {^u_column_([0-3])\.u_group_gate\.u_icg$}

proc plain_name {name} { string map {\\ {}} $name }

proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# MACRO CHAINS
# A chain macro's own chain order file gives the registers between its scan
# ports, so the cluster's chains are listed down to every tile register.
set macro_chains {}
set macro_registers {}
if {[info exists ::env(CHAIN_MACRO_ORDER)]} {
  set stream [open $::env(CHAIN_MACRO_ORDER)]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line]
    switch [lindex $fields 0] {
      chain {
        set macro_in [lindex $fields 2]
        dict set macro_chains $macro_in output [lindex $fields 3]
        dict set macro_chains $macro_in inverted [expr {[lindex $fields end] eq "inverted"}]
        dict set macro_registers $macro_in {}
      }
      lockup {}
      tile { error "chain order: $::env(CHAIN_MACRO_ORDER) is a cluster's order" }
      default {
        dict lappend macro_registers $macro_in [list [lindex $fields 1] [expr {[lindex $fields 3] eq "inverted"}]]
      }
    }
  }
  close $stream
  if {![dict size $macro_chains]} { error "chain order: no chains in $::env(CHAIN_MACRO_ORDER)" }
}

# CLOCK OF A STAGE
# Back through clock buffers, inverters and data clock gates to a group gate,
# which names the shift clock of the constraints, or to a clock port.
proc clock_name {net} {
  global group_gate_pattern clock_of_net
  set passed {}
  set name unknown
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists clock_of_net([$net getId])]} {
      set name $clock_of_net([$net getId])
      break
    }
    lappend passed [$net getId]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} { set name [plain_name [[lindex $ports 0] getName]] }
      break
    }
    set inst [$driver getInst]
    if {[regexp $group_gate_pattern [plain_name [$inst getName]] -> group]} {
      set name shift_clk$group
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach id $passed { set clock_of_net($id) $name }
  return $name
}

# NEXT STAGE
# The scan input that a net reaches: a scan flop's SI, a lockup latch's D, a
# chain macro's scan input or the chain's output port. Port, repair and hold
# buffers and inverters are passed through, up to 16 in a row as in the floorplan
# check, as is the test_mode gate before each scan output, and functional loads
# are left. The hold repair of the func inputs put more than 8 on scan_in[35].
proc next_stages {net inverted {depth 0}} {
  global scan_flop_master lockup_master chain_macro
  set found {}
  if {$net eq "NULL" || $depth > 16} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port $bterm $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match $scan_flop_master $master]} {
      if {$pin eq "SI"} { lappend found [list register $inst $inverted] }
    } elseif {[string match $lockup_master $master]} {
      if {$pin eq "D"} { lappend found [list lockup $inst $inverted] }
    } elseif {$master eq $chain_macro} {
      if {[string match {scan_in\[*\]} $pin]} { lappend found [list macro $iterm $inverted] }
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set through [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend found {*}[next_stages [[$inst findITerm Y] getNet] $through [expr {$depth + 1}]]
    } elseif {[string match AND2* $master] && [string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found {*}[next_stages [[$inst findITerm Y] getNet] $inverted [expr {$depth + 1}]]
    }
  }
  return $found
}

# CHAIN WALK
# Each chain runs from scan_in[n] to scan_out[n]. The walk stops at the first
# net that reaches no scan input or more than one.
set failures {}
set chains {}
set numbers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} { lappend numbers $number }
}
set numbers [lsort -integer $numbers]
if {![llength $numbers]} { fail "$design has no scan_in ports" }

set visited {}
foreach number $numbers {
  set scan_in "scan_in\[$number\]"
  set scan_out "scan_out\[$number\]"
  if {[$block findBTerm $scan_out] eq "NULL"} {
    fail "chain $number: $scan_out missing"
    continue
  }
  set net [[$block findBTerm $scan_in] getNet]
  set inverted 0
  set stages {}
  set registers 0
  set lockups 0
  set closed 0
  set last $scan_in
  while 1 {
    set found [next_stages $net $inverted]
    if {[llength $found] != 1} {
      set what [expr {[llength $found] ? "[llength $found] scan inputs" : "no scan input"}]
      fail "chain $number: [plain_name [$net getName]] after $last (stage $registers) reaches $what"
      break
    }
    lassign [lindex $found 0] kind object inverted
    if {$kind eq "port"} {
      if {[$object getName] ne $scan_out} {
        fail "chain $number: ends at [$object getName] instead of $scan_out"
        break
      }
      set closed 1
      break
    }
    set inst [expr {$kind eq "macro" ? [$object getInst] : $object}]
    set key [expr {$kind eq "macro" ? "[$inst getName]/[[$object getMTerm] getName]" : [$inst getName]}]
    if {[dict exists $visited $key]} {
      fail "chain $number: $key is on a chain twice"
      break
    }
    dict set visited $key $number
    set last [plain_name $key]

    switch $kind {
      register {
        lappend stages [list register [$inst getName] [clock_name [[$inst findITerm CLK] getNet]] $inverted]
        incr registers
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm QN] getNet]
      }
      lockup {
        lappend stages [list lockup [$inst getName] [[$inst getMaster] getName] [clock_name [[$inst findITerm CLK] getNet]]]
        incr lockups
        set net [[$inst findITerm Q] getNet]
      }
      macro {
        set macro_in [[$object getMTerm] getName]
        if {![dict exists $macro_chains $macro_in]} {
          fail "chain $number: no chain order behind [$inst getName] $macro_in"
          break
        }
        set macro_out [dict get $macro_chains $macro_in output]
        set clock [clock_name [[$inst findITerm clk] getNet]]
        set registers_inside [dict get $macro_registers $macro_in]
        lappend stages [list macro [$inst getName] $macro_in $macro_out [llength $registers_inside]]
        foreach entry $registers_inside {
          lassign $entry name polarity
          lappend stages [list register "[$inst getName]/$name" $clock [expr {$inverted ^ $polarity}]]
        }
        incr registers [llength $registers_inside]
        if {[dict get $macro_chains $macro_in inverted]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm $macro_out] getNet]
      }
    }
  }
  if {$closed} {
    lappend chains [list $number $scan_in $scan_out $registers $lockups $inverted $stages]
    puts [format "chain %-2d %-13s %-14s %5d registers %d lockups, output %s" \
      $number $scan_in $scan_out $registers $lockups [expr {$inverted ? "inverted" : "true"}]]
  }
}

# COVERAGE
# Every scan flop and every chain macro input must lie on exactly one chain.
set outside 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $scan_flop_master $master] && ![dict exists $visited [$inst getName]]} {
    if {$outside < 5} { puts "outside every chain: [plain_name [$inst getName]]" }
    incr outside
  }
  if {$master eq $chain_macro} {
    foreach input [dict keys $macro_chains] {
      if {![dict exists $visited "[$inst getName]/$input"]} { fail "[$inst getName] $input is on no chain" }
    }
  }
}
if {$outside} { fail "$outside scan flops are on no chain" }

# SHIFT CLOCK OF A CHAIN
# Cluster chains 8g+k and 32+g shift on group g. A tile has one clock.
proc chain_clock {number} {
  global design
  if {$design ne "tca_cluster"} { return clk }
  return shift_clk[expr {$number < 32 ? $number / 8 : $number - 32}]
}

# ORDER FILE
set out_file $::env(CHAIN_OUT)
file delete $out_file
if {[llength $failures]} {
  puts "chain order: [llength $failures] faults, $out_file not written"
  exit 1
}
set stream [open $out_file w]
puts $stream "# $design scan chains, walked on [file tail $::env(CHAIN_ODB)] from scan_in to scan_out"
puts $stream "# chain number port_in port_out clock length lockups output_polarity"
puts $stream "# then one line a stage in shift order, the first one next to scan_in:"
puts $stream "#   position register clock polarity (of the data at its SI against scan_in)"
puts $stream "#   lockup instance cell clock"
puts $stream "#   tile instance port_in port_out length (its registers follow as instance/register)"
if {$design ne "tca_cluster"} {
  puts $stream "# A tile shifts on the shift clock of its column in the cluster."
}
foreach chain $chains {
  lassign $chain number scan_in scan_out registers lockups inverted stages
  puts $stream "chain $number $scan_in $scan_out [chain_clock $number] $registers $lockups [expr {$inverted ? "inverted" : "true"}]"
  set position 0
  foreach stage $stages {
    switch [lindex $stage 0] {
      register {
        lassign $stage - name clock polarity
        puts $stream "$position $name $clock [expr {$polarity ? "inverted" : "true"}]"
        incr position
      }
      lockup { puts $stream [join $stage] }
      macro { puts $stream "tile [join [lrange $stage 1 end]]" }
    }
  }
}
close $stream
puts "chain order: [llength $chains] chains written to $out_file"
