read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# MOVED AND ADDED CELLS
# 199 base cells and one rewired spare move one site east, and 120 new
# buffers are placed beside them, 320 in all.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 199} break
  if {![string match NAND2* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  incr moved
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 120} {incr index} {
  set inst [odb::dbInst_create $block $buffer plant_buffer_$index]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
}

# TAKEN SPARES AND SWAPPED FLAVOURS
# 30 spares get a net on their output and 25 base inverters another flavour.
# Neither counts toward the limit, nor does the renamed spare flop below, so
# the count must stay at 320.
set taken 0
foreach inst [$block getInsts] {
  if {$taken >= 31} break
  if {![regexp {^spare_[0-9]+_invx1_[0-9]+$} [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} continue
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect [odb::dbNet_create $block plant_spare_net_$taken]
  incr taken
  if {$taken == 31} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    incr moved
  }
}
# One spare flop takes a register name, as a taken spare flop does.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    $inst rename plant_register_reg
    break
  }
}

set swapped 0
set fast [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {$swapped >= 25} break
  if {[[$inst getMaster] getName] ne "INVx1_ASAP7_75t_L" || [string match spare_* [$inst getName]]} continue
  $inst swapMaster $fast
  incr swapped
}

write_db $::env(BAD_DB)
puts "ECO_SIZE: $moved cells moved, 120 buffers added, [expr {$taken - 1}] spares taken in place, one spare flop renamed and $swapped inverters swapped in $::env(BAD_DB)"
