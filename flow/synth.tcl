yosys -import
source [file join [file dirname [info script]] setup.tcl]

set map_libs [kit_libs SS $synth_vts]
set seq_vt [lindex $synth_vts 0]
set seq_lib [file join $lib_dir asap7sc7p5t_SEQ_${seq_vt}_SS_nldm_220123.lib]
set vt_tag [dict get {RVT R LVT L SLVT SL} $seq_vt]

# READ
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# The clock gate wrapper instantiates the RVT ICG.
set gate_lib [file join $lib_dir asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
read_liberty -overwrite -setattr liberty_cell -lib $gate_lib

set blackboxes {}
foreach macro $macros {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $design -D SYNTHESIS --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Flops that drive a wire marked keep are copies placed beside their users.
# Keep them too, or opt_merge joins equal copies into one flop across the die.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# GENERIC SYNTHESIS
synth -flatten -top $design -noabc -run :fine
synth -top $design -noabc -run fine:check
opt -purge

# Flops take the names of the registers that they drive, which keeps the equivalence proof short.
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*}

# FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# COMBINATIONAL MAPPING
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
# With a driver and load given, ABC buffers the nets of high fanout (the synchronous resets
# reach every flop), which placement could not estimate in time otherwise.
set constraints [file join $build_dir abc.constr]
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $constraint_file "set_load 3.9"
close $constraint_file
abc -D 1250 -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
opt_clean -purge

# CHECK AND WRITE
tee -o [file join $report_dir synth_check.txt] check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir synth.v]

# CELL COUNT
set stat_args {}
foreach lib [lsort -unique [concat $map_libs $gate_lib $macro_libs]] {
  lappend stat_args -liberty $lib
}
tee -q -o [file join $report_dir synth_stat.txt] stat {*}$stat_args
tee -q -o [file join $report_dir synth_stat.json] stat -json {*}$stat_args

# Buffers and ties are counted apart, because placement removes and adds them.
set counts [dict create cells 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
set areas $counts
set stat_file [open [file join $report_dir synth_stat.txt]]
foreach line [split [read $stat_file] "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9][0-9.Ee+-]*)\s+(\S+_ASAP7_\S+|fake\S+)$} $line -> count area cell]} continue
  switch -glob $cell {
    BUF*    {set group buffers}
    TIE*    {set group ties}
    DFF*    {set group flops}
    ICG*    {set group gates}
    fake*   {set group macros}
    default {set group cells}
  }
  dict incr counts $group $count
  dict set areas $group [expr {[dict get $areas $group] + $area}]
}
close $stat_file

set summary [open [file join $report_dir synth_cells.txt] w]
puts $summary [format "%-10s %8s %12s" group count area_um2]
dict for {group count} $counts {
  puts $summary [format "%-10s %8d %12.1f" $group $count [dict get $areas $group]]
}
set logic_count [expr {[dict get $counts cells] + [dict get $counts flops] + [dict get $counts gates]}]
set logic_area [expr {[dict get $areas cells] + [dict get $areas flops] + [dict get $areas gates]}]
puts $summary [format "%-10s %8d %12.1f" logic $logic_count $logic_area]
close $summary
