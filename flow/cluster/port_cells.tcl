# Lists the result and request ports' registers and the cells between each
# ready input and those registers, with their boxes in um, for the picture.
read_db $::env(PORT_ODB)
set block [ord::get_db_block]
set out [open $::env(PORT_CELLS) w]

proc box_line {inst stream} {
  set box [$inst getBBox]
  return [format "%s %s %.3f %.3f %.3f %.3f" $stream [$inst getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

foreach {stream ready pattern} {result res_ready u_res_arbiter.u_port.* request req_ready u_req_arbiter.u_port.*} {
  set listed {}
  set queue [list [[$block findBTerm $ready] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $listed [$inst getName]] || [[$inst getMaster] isBlock]} continue
      dict set listed [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { dict set listed [$inst getName] $inst }
  }
  dict for {name inst} $listed { puts $out [box_line $inst $stream] }
  puts "port cells: $stream, [dict size $listed] cells"
}
foreach bterm [$block getBTerms] {
  if {![string match {re[sq]_*} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin %s %.3f %.3f %.3f %.3f" [$bterm getName] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $out
