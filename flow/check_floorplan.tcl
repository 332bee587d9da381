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
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE AND UTILIZATION
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} {
  fail [format "aspect ratio %.3f, not 1.6" $aspect]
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
  if {abs($utilization - 46.0) > 1.0} {
    fail [format "utilization at the floorplan %.1f%%, not 46%%" $utilization]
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
  if {$row eq "north" && [$box yMax] != [$core yMax]} {
    fail "$key is not flush with the north core edge"
  }
  if {$row eq "south" && [$box yMin] != [$core yMin]} {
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
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set sides {
  {^(prs[01]_|clk$|rst_n$)}              west  M4
  {^(me_|exp_)}                          east  M4
  {^(tc_time|scan_|test_mode)}           south M5
  {^(apb_|pclk$|presetn$)}               north M5
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side layer} $sides {
    if {[regexp $pattern $name]} {
      set want $side
      set want_layer $layer
      break
    }
  }
  if {$want eq ""} {
    fail "port $name has no assigned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side ""
      if {[$box xMin] == $die_left} {set side west}
      if {[$box xMax] == $die_right} {set side east}
      if {[$box yMin] == $die_bottom} {set side south}
      if {[$box yMax] == $die_top} {set side north}
      if {$side ne $want} {
        fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $want"
      }
      if {[[$box getTechLayer] getName] ne $want_layer} {
        fail "port $name is on [[$box getTechLayer] getName], not $want_layer"
      }
    }
  }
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
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

proc clock_port {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The next SI pin or scan output from a net, through any buffers that repair has added.
proc next_stage {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  set seen [dict create]
  for {set index 0} {$index < 8} {incr index} {
    set want_clock [expr {$index < 7 ? "clk" : "pclk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set stage [next_stage [$bterm getNet]]
    set length 0
    set last ""
    while {[lindex $stage 0] eq "flop"} {
      set flop [lindex $stage 1]
      if {[dict exists $seen [$flop getName]]} {
        fail "chain $index meets [$flop getName] a second time"
        break
      }
      dict set seen [$flop getName] $index
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$clock ne $want_clock} {
        fail "chain $index holds [$flop getName] on '$clock', not $want_clock"
      }
      incr length
      set last $flop
      set stage [next_stage [[$flop findITerm QN] getNet]]
    }
    if {$stage ne [list port "scan_out\[$index\]"]} {
      fail "chain $index does not end at scan_out\[$index\]"
    }
    if {$last ne "" && [string match *.meta_reg* [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts "FLOORPLAN: chain $index on $want_clock, $length flops"
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
  }
} else {
  puts "FLOORPLAN: chains not stitched yet, [llength $scan_flops] scan flops"
}

if {$failures} {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN PASS"
