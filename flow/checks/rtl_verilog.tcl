yosys -import
source [file join [file dirname [info script]] .. setup.tcl]

# Icarus does not take the RTL's assignment patterns, so the elaborated design
# is written as plain Verilog. Only proc runs, which keeps every unknown that
# the RTL can produce.
set rtl_dir [file normalize $::env(RTL_DIR)]
set files [lmap path $rtl_files {file join $rtl_dir [file tail $path]}]

foreach lib [concat [file join $lib_dir asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] $macro_libs] {
  read_liberty -lib $lib
}
set blackboxes {}
foreach macro $macros {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $design {*}$blackboxes {*}$files
hierarchy -check -top $design
yosys proc
bwmuxmap
write_verilog -noattr $::env(RTL_VERILOG)
