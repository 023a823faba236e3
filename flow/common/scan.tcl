# SCAN FLOP SWAP
# odb refuses to swap a master for one with more pins, so each flop is rebuilt under its own name on its own nets.
# SDFHx1 to x3 have QN only, like the DFFHQN cells they replace, so every chain inverts at each stage.
proc scan_swap_flops {block scan_enable_net {skip {}}} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set skipped 0
    foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
    if {$skipped || [string match ICG* $master_name] || [string match SDFH* $master_name]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      error "scan swap: $name is a $master_name, which has no scan equivalent"
    }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable_net
    incr swapped
  }
  return $swapped
}

# SCAN STITCHING
# Flops are cut into equal strips along x, one a chain. Each chain climbs the west half of its strip and comes
# back down the east half, so both of its ends lie near the south edge.
proc scan_stitch {flops ports} {
  set chain_count [llength $ports]
  set by_x {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend by_x [list $x $y $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set strip [lrange $by_x [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $up $down] { lappend order [lindex $entry 2] }
    lassign [lindex $ports $k] scan_in scan_out
    scan_connect_chain $order $scan_in $scan_out
    lappend chains $order
  }
  return $chains
}

# The scan output ports are tied low in the RTL, through a tie cell and possibly a port buffer.
proc scan_connect_chain {order scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [$scan_in getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port_net [$scan_out getNet]
  set driver [scan_net_driver $port_net]
  if {$driver eq "NULL"} { error "scan stitch: [$scan_out getName] has no driver" }
  set driver_master [[$driver getInst] getMaster]
  if {[string match TIE* [$driver_master getName]]} {
    $scan_out disconnect
    $scan_out connect $previous
    return
  }
  set input [scan_buffer_input [$driver getInst]]
  if {$input ne "NULL"} {
    set tie [scan_net_driver [$input getNet]]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      $input connect $previous
      return
    }
  }
  error "scan stitch: [$scan_out getName] is not tied low in the netlist"
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_buffer_input {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
  return [$inst findITerm A]
}

proc scan_write_order {file chains ports} {
  set out [open $file w]
  puts $out "# chain port_in port_out length"
  puts $out "# then one line a stage: position instance polarity (inverted after an odd number of QN stages)"
  set k 0
  foreach order $chains {
    lassign [lindex $ports $k] scan_in scan_out
    puts $out "chain $k [$scan_in getName] [$scan_out getName] [llength $order]"
    set position 0
    foreach flop $order {
      puts $out "$position [$flop getName] [expr {$position % 2 ? "inverted" : "true"}]"
      incr position
    }
    incr k
  }
  close $out
}
