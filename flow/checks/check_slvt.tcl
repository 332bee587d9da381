read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 32.0

# Fill and tap cells are left out of the count, so that they cannot dilute the share.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "SLVT FAIL: no standard cells in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set figures [format "%.1f%% of %d instances (%d SLVT) against at most %.0f%%" $share $cells $slvt $limit]
if {$share > $limit} {
  puts "SLVT FAIL: $figures"
  exit 1
}
puts "SLVT PASS: $figures"
