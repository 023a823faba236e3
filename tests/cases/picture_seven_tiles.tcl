read_db $::env(PICTURE_SOURCE_ODB)
set block [ord::get_db_block]
odb::dbInst_destroy [$block findInst u_tile_7]
puts "removed u_tile_7"
write_db $::env(PICTURE_BAD_ODB)
