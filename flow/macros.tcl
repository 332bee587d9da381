set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Instance names lose their escapes here, so "u_bank[0].u_bank.u_state." names one macro.
proc find_macro {key} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string first $key [string map {\\ {}} [$inst getName]]] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "MACROS: $key matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Rows run west to east. A state macro (pins on its west edge) is mirrored so that its pins face
# the link macro across the channel, and the even and odd rows mirror each other top to bottom.
set north_row {
  {u_bank[0].u_bank.u_state.     R180}  channel  {u_bank[0].u_bank.u_link.     MX}
  {u_bank[2].u_bank.u_state.     R180}  channel  {u_bank[2].u_bank.u_link.     MX}
  {u_wheel.u_level0_head[0].     R180}  channel  {u_wheel.u_level12_head[0].   MX}
  {u_bank[4].u_bank.u_state.     R180}  channel  {u_bank[4].u_bank.u_link.     MX}
  {u_bank[6].u_bank.u_state.     R180}  channel  {u_bank[6].u_bank.u_link.     MX}
  {u_expiry_queue[0].            R180}
}
set south_row {
  {u_bank[1].u_bank.u_state.     MY}    channel  {u_bank[1].u_bank.u_link.     R0}
  {u_bank[3].u_bank.u_state.     MY}    channel  {u_bank[3].u_bank.u_link.     R0}
  {u_wheel.u_level0_head[1].     MY}    channel  {u_wheel.u_level12_head[1].   R0}
  {u_bank[5].u_bank.u_state.     MY}    channel  {u_bank[5].u_bank.u_link.     R0}
  {u_bank[7].u_bank.u_state.     MY}    channel  {u_bank[7].u_bank.u_link.     R0}
  {u_expiry_queue[1].            MY}
}

foreach {row_name row} [list north $north_row south $south_row] {
  set x [expr {$core_left + $west_margin}]
  foreach item $row {
    if {$item eq "channel"} {
      set x [expr {$x + $channel}]
      continue
    }
    lassign $item key orientation
    set inst [find_macro $key]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$row_name eq "north"} {
      set y [expr {$core_top - $height}]
    } else {
      set y $core_bottom
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    # The macro pins are 24 nm squares on M4, on a 48 nm grid of their own.
    # The macro is moved off the core edge until they sit on the M4 tracks, or
    # the router cannot reach them without jogs.
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
    set offset [expr {round(0.012 * $dbu)}]
    set pitch [expr {round(0.048 * $dbu)}]
    set residual [expr {($pin_y - $offset) % $pitch}]
    if {$residual != 0} {
      if {$row_name eq "north"} {
        set shift [expr {-$residual}]
      } else {
        set shift [expr {$pitch - $residual}]
      }
      lassign [$inst getLocation] location_x location_y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $location_x [expr {$location_y + $shift}]
      $inst setPlacementStatus $status
    }
    set x [expr {$x + $width}]
  }
}
