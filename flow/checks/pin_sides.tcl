# Ports off their edge, layer or stretch of edge, one message each.
proc pin_side_faults {block} {
  set faults {}
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # EDGES AND LAYERS
  set sides {
    {^(prs[01]_|clk$|rst_n$)}              west  M4
    {^(me_|exp_)}                          east  M4
    {^(tc_time|scan_|test_mode)}           south M5
    {^(apb_|pclk$|presetn$)}               north M5
  }

  # MIDDLE BAND
  # West and east pins stay between the macro rows, which are flush with the core edges.
  # A row counts as flush within one M4 pin pitch (48 nm), see the floorplan.
  set flush_slack [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < $flush_slack} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
    if {[$core yMax] - [$box yMax] < $flush_slack} {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
  if {$band_bottom == [$core yMin] || $band_top == [$core yMax]} {
    lappend faults "no macro row flush with the north or south core edge"
  }
  set west_part [expr {[$die xMin] + 0.45 * [$die dx]}]

  set clock_top ""
  set parser_bottom ""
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
      lappend faults "port $name has no assigned edge"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend faults "port $name is not placed"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set side ""
        if {[$box xMin] == [$die xMin]} {set side west}
        if {[$box xMax] == [$die xMax]} {set side east}
        if {[$box yMin] == [$die yMin]} {set side south}
        if {[$box yMax] == [$die yMax]} {set side north}
        if {$side ne $want} {
          lappend faults "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $want"
        }
        if {[[$box getTechLayer] getName] ne $want_layer} {
          lappend faults "port $name is on [[$box getTechLayer] getName], not $want_layer"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$want in {west east} && ($y < $band_bottom || $y > $band_top)} {
          lappend faults "port $name lies outside the middle band"
        }
        if {$want in {north south} && $x > $west_part} {
          lappend faults "port $name lies outside the west 45% of the $want edge"
        }
        if {$name in {clk rst_n}} {
          set clock_top [expr {$clock_top eq "" ? $y : max($clock_top, $y)}]
        }
        if {[string match prs* $name]} {
          set parser_bottom [expr {$parser_bottom eq "" ? $y : min($parser_bottom, $y)}]
        }
      }
    }
  }

  # CLOCK ENTRY
  # The spine drops at the southwest corner, so clk and rst_n sit below every parser pin.
  if {$clock_top ne "" && $parser_bottom ne "" && $clock_top > $parser_bottom} {
    lappend faults "clk or rst_n lies above a parser pin on the west edge"
  }
  return $faults
}
