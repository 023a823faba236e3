# Tile with chain 3 cut: the scan input of its 301st register is disconnected, so the chain does not close and its
# last 443 registers lie on no chain. The chain order must fail on chain 3 and write no order file.
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]

# Port and repair buffers may stand between two stages, and a register's QN
# may also drive functional buffers.
proc next_register {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_register [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set stage 0} {$stage < 300} {incr stage} {
  set register [next_register $net]
  if {$register eq ""} { error "chain 3 ends after $stage registers" }
  set net [[$register findITerm QN] getNet]
}
set register [next_register $net]
[$register findITerm SI] disconnect
puts "chain 3: scan input of [$register getName] disconnected"

write_db $::env(CHECK_BAD_ODB)
