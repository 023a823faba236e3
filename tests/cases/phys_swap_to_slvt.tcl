read_db $::env(CHECK_SOURCE_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} continue
  set slvt [$db findMaster ${stem}SL]
  if {$slvt eq "NULL" || [$inst getMaster] eq $slvt} continue
  if {[$inst swapMaster $slvt]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CHECK_BAD_ODB)
