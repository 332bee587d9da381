read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move prs0_valid from the west edge to the east edge.
set pin [lindex [[$block findBTerm prs0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set bottom [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]

write_db $::env(BAD_DB)
