source [file join [file dirname [info script]] setup.tcl]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FLOORPLAN: $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE AND UTILIZATION
# The outline was fixed at RTL freeze, from the frozen netlist at 46%.
if {abs($core_width - 278.64) > 0.001 || abs($core_height - 174.15) > 0.001} {
  fail [format "core %.3f x %.3f um, not the frozen 278.64 x 174.15 um" $core_width $core_height]
}
set die [$block getDieArea]
if {abs([um [$die dx]] - 280.80) > 0.001 || abs([um [$die dy]] - 176.31) > 0.001} {
  fail [format "die %.3f x %.3f um, not the frozen 280.80 x 176.31 um" [um [$die dx]] [um [$die dy]]]
}

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL"} {
  fail "no synthesized cell area recorded by the floorplan"
} else {
  set utilization [expr {100.0 * ([$synth_area getValue] + $macro_area) / ($core_width * $core_height)}]
  puts [format "FLOORPLAN: utilization at the floorplan %.1f%%" $utilization]
  # A later netlist may fill the fixed outline a little more, but past 50% the
  # channels and the spare space that the ECOs rely on shrink. A figure outside
  # the band passes only as a listed miss: the utilization row of the pending
  # list (PENDING_FILE, signoff/pending unless set) must state this very figure,
  # so that any further growth fails again until the row is brought up to date.
  if {$utilization < 40.0 || $utilization > 50.0} {
    set figure [format "%.1f%% at the floorplan" $utilization]
    set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) \
      : [file join [file dirname [info script]] .. signoff pending]}]
    set listed 0
    if {[file readable $pending_file]} {
      set handle [open $pending_file]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^utilization\s} $line] && [string first $figure $line] >= 0} {
          set listed 1
        }
      }
      close $handle
    } else {
      fail "pending list $pending_file cannot be read"
    }
    if {$listed} {
      puts "FLOORPLAN: utilization $figure, outside 40 to 50%, a miss listed in the utilization row of $pending_file"
    } else {
      fail "utilization $figure, outside 40 to 50%, and not the figure of a utilization row in $pending_file"
    }
  }
}

# MACROS
set expected {
  {u_bank[0].u_bank.u_state.     north R180}  {u_bank[0].u_bank.u_link.     north MX}
  {u_bank[2].u_bank.u_state.     north R180}  {u_bank[2].u_bank.u_link.     north MX}
  {u_wheel.u_level0_head[0].     north R180}  {u_wheel.u_level12_head[0].   north MX}
  {u_bank[4].u_bank.u_state.     north R180}  {u_bank[4].u_bank.u_link.     north MX}
  {u_bank[6].u_bank.u_state.     north R180}  {u_bank[6].u_bank.u_link.     north MX}
  {u_expiry_queue[0].            north R180}
  {u_bank[1].u_bank.u_state.     south MY}    {u_bank[1].u_bank.u_link.     south R0}
  {u_bank[3].u_bank.u_state.     south MY}    {u_bank[3].u_bank.u_link.     south R0}
  {u_wheel.u_level0_head[1].     south MY}    {u_wheel.u_level12_head[1].   south R0}
  {u_bank[5].u_bank.u_state.     south MY}    {u_bank[5].u_bank.u_link.     south R0}
  {u_bank[7].u_bank.u_state.     south MY}    {u_bank[7].u_bank.u_link.     south R0}
  {u_expiry_queue[1].            south MY}
}

set macros_found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros_found $inst
  }
}
if {[llength $macros_found] != 22} {
  fail "[llength $macros_found] macros, not 22"
}

set placed [dict create]
set order {}
foreach item $expected {
  lassign $item key row orientation
  set matches {}
  foreach inst $macros_found {
    if {[string first $key [string map {\\ {}} [$inst getName]]] >= 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "$key matches [llength $matches] macros"
    continue
  }
  set inst [lindex $matches 0]
  set box [$inst getBBox]
  dict set placed $key $inst
  lappend order $key
  if {[$inst getOrient] ne $orientation} {
    fail "$key is $row [$inst getOrient], not $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$key lies outside the core"
  }
  # A macro may stand up to one M4 pin pitch (48 nm) off its edge, which the
  # floorplan uses to put the macro pins on the M4 tracks.
  set flush_slack [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  if {$row eq "north" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $flush_slack)} {
    fail "$key is not flush with the north core edge"
  }
  if {$row eq "south" && ([$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= $flush_slack)} {
    fail "$key is not flush with the south core edge"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "$key is [$inst getPlacementStatus], not fixed"
  }
}

foreach first $macros_found {
  foreach second $macros_found {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# Pin channels: a state or level 0 macro faces its partner across at least 14 um.
foreach {state link} {
  u_bank[0].u_bank.u_state. u_bank[0].u_bank.u_link.  u_bank[1].u_bank.u_state. u_bank[1].u_bank.u_link.
  u_bank[2].u_bank.u_state. u_bank[2].u_bank.u_link.  u_bank[3].u_bank.u_state. u_bank[3].u_bank.u_link.
  u_bank[4].u_bank.u_state. u_bank[4].u_bank.u_link.  u_bank[5].u_bank.u_state. u_bank[5].u_bank.u_link.
  u_bank[6].u_bank.u_state. u_bank[6].u_bank.u_link.  u_bank[7].u_bank.u_state. u_bank[7].u_bank.u_link.
  u_wheel.u_level0_head[0]. u_wheel.u_level12_head[0]. u_wheel.u_level0_head[1]. u_wheel.u_level12_head[1].
} {
  if {![dict exists $placed $state] || ![dict exists $placed $link]} continue
  set channel [um [expr {[[[dict get $placed $link] getBBox] xMin] - [[[dict get $placed $state] getBBox] xMax]}]]
  if {$channel < 14.0} {
    fail [format "channel between %s and %s is %.2f um" $state $link $channel]
  }
}

# KEEP-OUTS
set halo 2.0
set halo_dbu [expr {round($halo * $dbu) - 1}]
foreach inst $macros_found {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$r xMax] && [$r yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$r yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# PINS
source [file join [file dirname [info script]] checks pin_sides.tcl]
foreach message [pin_side_faults $block] {
  fail $message
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$min_layer ne "M1" || $max_layer ne "M7"} {
  fail "signal routing layers $min_layer to $max_layer, not M1 to M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > 7} {
        fail "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins not on VDD or VSS"
}
# Cells are not on their rails until legalization, so only the grid itself is traced here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# SCAN
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain_flops
  }
  # Spare flops join a chain only when an ECO uses them.
  if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

source [file join [file dirname [info script]] checks scan_chains.tcl]

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  lassign [trace_scan_chains $block $scan_flops] lengths faults
  foreach message $faults {
    fail $message
  }
  for {set index 0} {$index < 8} {incr index} {
    puts "FLOORPLAN: chain $index on [expr {$index < 7 ? "clk" : "pclk"}], [lindex $lengths $index] flops"
  }
} else {
  puts "FLOORPLAN: chains not stitched yet, [llength $scan_flops] scan flops"
}

if {$failures} {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN PASS"
