read_db $::env(PICTURE_SOURCE_ODB)
set block [ord::get_db_block]

# The routing obstructions stay, so only the placement blockage is missing.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
puts "removed every placement blockage"
write_db $::env(PICTURE_BAD_ODB)
