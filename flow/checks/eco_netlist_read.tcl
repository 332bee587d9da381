yosys -import
source [file join [file dirname [info script]] .. setup.tcl]

# The database netlist is written again in the form of the synthesized one,
# so that one reader serves both.
foreach lib [concat [kit_libs SS $vts] $macro_libs] {
  read_liberty -lib $lib
}
read_verilog $::env(NETLIST)
hierarchy -check -top $design
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST_OUT)
