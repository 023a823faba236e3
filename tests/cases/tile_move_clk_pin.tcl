read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
write_db $::env(CHECK_BAD_ODB)
