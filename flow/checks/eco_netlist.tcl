foreach name {CHECK_DB NETLIST} {
  if {![info exists ::env($name)]} {
    puts "ECO_EQUIV FAIL: $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "ECO_EQUIV FAIL: $::env(CHECK_DB) is no database ($message)"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ECO_EQUIV FAIL: $::env(CHECK_DB) holds no block"
  exit 1
}

# PLANTED REWIRE
# One load of an ECO gate moves to that gate's first input, which changes
# the function at the load unless the gate is a buffer.
if {[info exists ::env(PLANT)]} {
  set planted 0
  foreach inst [$block getInsts] {
    if {![string match eco_*_cell_* [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal] && $input eq ""} {
        set input $net
      } elseif {[$iterm isOutputSignal]} {
        set output $net
      }
    }
    if {$input eq "" || $output eq ""} continue
    foreach load [$output getITerms] {
      if {![$load isInputSignal] || [string match eco_* [[$load getInst] getName]]} continue
      $load disconnect
      $load connect $input
      puts "ECO_EQUIV: planted [[$load getInst] getName]/[[$load getMTerm] getName] moved from [$output getName] to [$input getName]"
      set planted 1
      break
    }
    if {$planted} break
  }
  if {!$planted} {
    puts "ECO_EQUIV FAIL: no ECO gate with a base load to plant a rewire on"
    exit 1
  }
}

# Scan stitching names each scan-enable buffer after the net that it drives,
# which Yosys rejects, so the buffers are renamed in this session only.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
