# SPARE CELLS
# A new cell takes the nearest free spare of its footprint (function and
# drive) within reach, and the spare is swapped to the new cell's flavour.
# The spare is rewired where it stands and keeps its size, so it is never
# moved. A free spare is a spare_* cell with nothing on its output.
set eco_spare_reach 20
if {[info exists ::env(ECO_SPARE_REACH)]} {
  set eco_spare_reach $::env(ECO_SPARE_REACH)
}
set eco_spares_taken {}

proc spare_footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

proc free_spares {} {
  set spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match TIE* $master]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares [spare_footprint $master] $inst
    }
  }
  return $spares
}

# The spare takes every net of the cell but its clock, since a spare flop
# already hangs on a leaf of its clock. A spare flop takes the register's
# name, because the equivalence check pairs registers by name. A tie left
# without a load goes.
proc take_spare {cell spare} {
  $spare setDoNotTouch 0
  set ties {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
    lappend ties $net
    $iterm disconnect
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial] || $pin eq "CLK"} continue
    $iterm disconnect
    [$spare findITerm $pin] connect $net
  }
  if {[$spare getMaster] ne [$cell getMaster]} {
    $spare swapMaster [$cell getMaster]
  }
  set name [$cell getName]
  set register [regexp {^(SDFH|DFF)} [[$cell getMaster] getName]]
  odb::dbInst_destroy $cell
  if {$register} {
    $spare rename $name
  }
  foreach net [lsort -unique $ties] {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set tie [$iterm getInst]
      }
    }
    if {$loads} continue
    if {$tie ne ""} {
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
  lappend ::eco_spares_taken $spare
}

# Takes spares for the given cells and returns the list with each taken cell
# replaced by its spare. A register is taken only by a spare flop whose clock
# comes from the port given for it in clocks (name to port); a register
# without one is left new.
proc eco_take_spares {cells {clocks {}}} {
  set block [ord::get_db_block]
  set reach [expr {round($::eco_spare_reach * [$block getDbUnitsPerMicron])}]
  set spares [free_spares]
  set result {}
  set taken 0
  set before 0
  set missing [dict create]
  foreach cell $cells {
    if {[lsearch -exact $::eco_spares_taken $cell] >= 0} {
      lappend result $cell
      incr before
      continue
    }
    set master [[$cell getMaster] getName]
    set footprint [spare_footprint $master]
    set register [regexp {^(SDFH|DFF|ICG)} $master]
    set port ""
    if {$register} {
      if {![dict exists $clocks [$cell getName]]} {
        lappend result $cell
        continue
      }
      set port [dict get $clocks [$cell getName]]
    }
    if {[string match spare_* [$cell getName]] || ![dict exists $spares $footprint]} {
      if {![string match spare_* [$cell getName]]} {
        dict incr missing $footprint
      }
      lappend result $cell
      continue
    }
    lassign [$cell getLocation] x y
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach spare [dict get $spares $footprint] {
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance >= $best_distance} continue
      if {$register && [clock_port [[$spare findITerm CLK] getNet]] ne $port} continue
      set best $spare
      set best_distance $distance
    }
    if {$best eq ""} {
      dict incr missing $footprint
      lappend result $cell
      continue
    }
    dict set spares $footprint [lsearch -all -inline -not -exact [dict get $spares $footprint] $best]
    take_spare $cell $best
    lappend result $best
    incr taken
  }
  set left [lsort -stride 2 -index 1 -integer -decreasing [dict get $missing]]
  puts "ECO_SPARES: $taken of [expr {[llength $cells] - $before}] cells took a spare within $::eco_spare_reach um,\
 [expr {[llength $cells] - $before - $taken}] stay new, $before were taken spares before"
  puts "ECO_SPARES: new for want of a spare in reach: [lrange $left 0 19]"
  return $result
}
