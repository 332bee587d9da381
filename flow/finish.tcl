source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
set source_stage close
if {[info exists ::env(FINISH_STAGE)]} {
  set source_stage $::env(FINISH_STAGE)
}
load_stage $source_stage

# FILLER CELLS
# Fillers go in after routing. They carry only the M1 rails, which the grid
# already has, so no net needs routing again. Each threshold voltage has its
# own implant, so a gap takes the fillers of its neighbours' flavour.
set fillers {}
foreach tag {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# UNUSED TIE CELLS
# The synthesized scan outputs were tied low until stitching moved the ports to
# the chains, which left a tie cell on a net of the port's name and nothing
# else. Written out, that net and the port's own net merge into one with two
# drivers, so such cells are removed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set unused 0
    }
  }
  if {$unused} {
    puts "FINISH: unused tie cell [$inst getName] removed"
    odb::dbInst_destroy $inst
  }
}

# NAMES
# The scan-enable buffers share their names with the nets they drive, which
# Verilog does not allow, so such buffers are renamed before the netlist is
# written from this database.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "FINISH: $renamed instances renamed apart from their nets"

# FINAL DATABASE
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
report_design_area
