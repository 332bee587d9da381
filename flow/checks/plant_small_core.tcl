read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Cut a tenth off the east side of the core, as if the outline had been sized for a smaller netlist.
set core [$block getCoreArea]
set width [expr {[$core dx] - [$core dx] / 10}]
set rect [odb::Rect]
$rect init [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]
$block setCoreArea $rect

write_db $::env(BAD_DB)
