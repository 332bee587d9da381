source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
set eco_dir [file normalize $::env(ECO_DIR)]
read_db [file join $eco_dir eco_close.odb]
design_settings
set block [ord::get_db_block]

# FILLER CELLS
set fillers {}
foreach tag {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# NAMES
# Instances that share a name with a net get a _buffer suffix, as in the base
# finish, so the written netlist is legal Verilog.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "ECO: $renamed instances renamed apart from their nets"

write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
report_design_area
