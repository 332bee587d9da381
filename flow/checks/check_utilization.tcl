read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0 || $macro_area <= 0 || $cell_area <= 0} {
  puts "UTILIZATION FAIL: no core, macros or cells in $::env(CHECK_DB)"
  exit 1
}

# The outline was sized from the synthesized area, which the floorplan stores in the database.
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL"} {
  puts "UTILIZATION FAIL: the database holds no synthesized cell area"
  exit 1
}
set target 46.0
set tolerance 1.0
set floorplan [expr {100.0 * ([$synth_area getValue] + $macro_area) / $core_area}]
set now [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.1f%% at the floorplan against %.0f +- %.0f%%, %.1f%% with the cells of this database" \
  $floorplan $target $tolerance $now]

if {abs($floorplan - $target) > $tolerance} {
  puts "UTILIZATION FAIL: $figures"
  exit 1
}
puts "UTILIZATION PASS: $figures"
