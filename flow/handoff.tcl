source [file join [file dirname [info script]] open.tcl]

set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir
set stage final
if {[info exists ::env(HANDOFF_STAGE)]} {
  set stage $::env(HANDOFF_STAGE)
}
load_stage $stage

# INSTANCE NAMES
# Scan stitching names each scan-enable buffer after the net that it drives,
# which Verilog readers reject. The buffers are renamed in this session only.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "HANDOFF: $renamed instances renamed"

# NETLIST AND ABSTRACT
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $handoff_dir $design.v]
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} [file join $handoff_dir ${design}_pg.v]
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design.lef]

# PARASITICS
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $handoff_dir $design.spef]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# TIMING MODELS AND CONSTRAINTS
foreach mode {func shift} {
  read_sdc [file join $root constraints $mode.sdc]
  write_sdc [file join $handoff_dir ${design}_$mode.sdc]
  foreach corner {slow fast} {
    write_timing_model -scene $corner -library_name ${design}_${mode}_$corner \
      [file join $handoff_dir ${design}_${mode}_$corner.lib]
  }
}

puts "HANDOFF: views written to $handoff_dir"
