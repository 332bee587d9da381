read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move scan_out[0] along the south edge to its east end.
set pin [lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set left [expr {[$die xMax] - 10 * $width}]
odb::dbBox_create $pin $layer $left [$die yMin] [expr {$left + $width}] [expr {[$die yMin] + $height}]

write_db $::env(BAD_DB)
