yosys -import
source [file join [file dirname [info script]] setup.tcl]

set work $::env(EQUIV_DIR)

# CELL FUNCTIONS
foreach lib [kit_libs SS $vts] {
  read_liberty -overwrite -ignore_miss_func $lib
}

# BOTH NETLISTS AS ONE AIG
read_verilog [file join $work pair.v]
hierarchy -check -top pair
flatten
techmap
opt_expr
aigmap
opt_clean
write_aiger -map [file join $work pair.map] [file join $work pair.aig]
