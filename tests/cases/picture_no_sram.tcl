read_db $::env(PICTURE_SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    puts "removed [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
write_db $::env(PICTURE_BAD_ODB)
