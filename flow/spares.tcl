# SPARE CELLS
# The pool is sized from the cells that ECO A's mapping used (doc/flow.rst,
# Spare cells). Logic spares sit over the lock grant and commit entries and
# over the expiry port's count, buffer spares on a grid over the free core,
# and spare flops on the clk and pclk leaves beside the registers that the
# ECOs add. Spares are placed in RVT, the flavour that leaks least, and an ECO
# swaps a spare that it takes to the flavour it needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc unit_places {patterns {clock ""}} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} continue
    if {$clock ne ""} {
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] ne [[[ord::get_db_block] findBTerm $clock] getNet]} continue
    }
    lappend places [$inst getLocation]
  }
  if {![llength $places]} {
    error "SPARES: no cell matches $patterns"
  }
  return $places
}

proc centre {places} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  return [list [expr {round($sum_x / [llength $places])}] [expr {round($sum_y / [llength $places])}]]
}

# Sites at the given pitch over the middle 80% of the places in x and in y.
proc unit_sites {places pitch} {
  set count [llength $places]
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  set sites {}
  foreach axis {xs ys} {
    set low [lindex [set $axis] [expr {$count / 10}]]
    set high [lindex [set $axis] [expr {$count * 9 / 10}]]
    set steps [expr {max(1, round(double($high - $low) / $pitch) + 1)}]
    set first [expr {($low + $high - ($steps - 1) * $pitch) / 2}]
    set $axis {}
    for {set step 0} {$step < $steps} {incr step} {
      lappend $axis [expr {$first + $step * $pitch}]
    }
  }
  foreach y $ys {
    foreach x $xs {
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# Weight of each site: one, and one more for every given register within
# 20 um of it.
proc site_weights {sites places} {
  set radius [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set weights {}
  foreach site $sites {
    lassign $site x y
    set weight 1
    foreach place $places {
      if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $radius} {
        incr weight
      }
    }
    lappend weights $weight
  }
  return $weights
}

# A number of spares shared out over sites in proportion to their weights,
# the remainders to the largest fractions.
proc share_out {number weights} {
  set total [tcl::mathop::+ {*}$weights]
  set shares {}
  set fractions {}
  set index 0
  foreach weight $weights {
    set exact [expr {double($number) * $weight / $total}]
    lappend shares [expr {int($exact)}]
    lappend fractions [list $index [expr {$exact - int($exact)}]]
    incr index
  }
  set rest [expr {$number - [tcl::mathop::+ {*}$shares]}]
  foreach pair [lrange [lsort -real -decreasing -index 1 $fractions] 0 [expr {$rest - 1}]] {
    set index [lindex $pair 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
  }
  return $shares
}

# POOL
# Each group lists kind and number for the whole group. Logic and buffer
# numbers are 1.25 times what ECO A used, and flop numbers twice what ECO A
# and ECO B add.
set lock_kinds {
  INVx1 219 OA211x2 54 AND2x2 53 AO22x1 40 NAND2x1 38 XNOR2x2 32 AND4x1 30
  AO21x1 29 OA21x2 28 OR2x2 24 OR3x1 23 NOR2x1 22 OR4x1 22 AOI22x1 20
  AND3x1 18 AO221x1 18 AOI21x1 15 OA222x2 13 MAJx2 12
}
set port_kinds {
  AND2x2 90 INVx1 55 AO21x1 44 XOR2x2 23 OR3x1 20 OAI21x1 19 AND3x1 12
}
set buffer_kinds {
  BUFx2 455 BUFx6f 27 BUFx4f 24 BUFx3 22
}
set crossing_kinds {
  OR2x2 6 AND2x2 2 OR4x1 2 OA211x2 2 OA222x2 2 AOI21x1 2 AO21x1 2 OAI21x1 2
}

# PLACES
# Lock grant and commit entries: sites over the lock table's registers and
# the lane registers that it grants, weighted toward the lane registers,
# around which ECO A's new logic sat. Expiry port: sites over the sequence
# count, the transmit register and its credits, weighted toward the count.
set pitch [expr {15 * $dbu}]
set lane_places [unit_places {gr_event* lane_valid*}]
set lock_sites [unit_sites [unit_places {u_lock_table.* gr_event* lane_valid*}] $pitch]
set lock_weights [site_weights $lock_sites $lane_places]
set port_sites [unit_sites [unit_places {stat_expired* exp_data* exp_valid* u_expiry_tx.*}] $pitch]
set port_weights [site_weights $port_sites [unit_places {stat_expired*}]]
set pclk_site [list [centre [unit_places {u_config_sync.* u_apb_regs.* apb_*} pclk]]]
set groups [list \
  $lock_sites $lock_weights $lock_kinds {} \
  $lock_sites $lock_weights {SDFHx1 6} clk \
  $port_sites $port_weights $port_kinds {} \
  [list [centre [unit_places {u_config_sync.*} clk]]] 1 {SDFHx1 2} clk \
  $pclk_site 1 {SDFHx1 2 DFFASRHQNx1 2} pclk \
  $pclk_site 1 $crossing_kinds {} \
]

# Buffer sites lie on a 20 um grid over the core, apart from the macros and
# their keep-outs, so that a repair or hold buffer anywhere has one in reach.
# Half the buffers are spread evenly and half toward the lane registers,
# where ECO A's repair and hold buffers gathered.
set grid [expr {20 * $dbu}]
set keepout [expr {2 * $dbu}]
set buffer_sites {}
for {set y [expr {[$core yMin] + $grid / 2}]} {$y < [$core yMax]} {incr y $grid} {
  for {set x [expr {[$core xMin] + $grid / 2}]} {$x < [$core xMax]} {incr x $grid} {
    set free 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout && $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend buffer_sites [list $x $y]
    }
  }
}
set buffer_weights [site_weights $buffer_sites $lane_places]
set near [expr {[tcl::mathop::+ {*}$buffer_weights] - [llength $buffer_weights]}]
set buffer_weights [lmap weight $buffer_weights {expr {$weight - 1 + max(1.0, double($near) / [llength $buffer_weights])}}]
lappend groups $buffer_sites $buffer_weights $buffer_kinds {}

# CELLS
# Every input is tied low, apart from the asynchronous set and reset, which
# are tied high. Eight spares share a tie cell. Only the combinational spares
# and the ties are dont_touch, because a dont_touch flop stops the tree
# builder.
set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set step_x [expr {round(0.864 * $dbu)}]
set step_y [expr {round(0.54 * $dbu)}]
set site_index 0
set count 0
set ties 0
set area 0
set untouched {}
foreach {sites weights kinds clock} $groups {
  set site_kinds [lrepeat [llength $sites] {}]
  foreach {kind number} $kinds {
    set index 0
    foreach share [share_out $number $weights] {
      lset site_kinds $index [concat [lindex $site_kinds $index] [lrepeat $share $kind]]
      incr index
    }
  }
  foreach site $sites cells $site_kinds {
    if {![llength $cells]} continue
    lassign $site site_x site_y
    set columns [expr {int(ceil(sqrt(2.0 * [llength $cells])))}]
    set nets [dict create]
    set index 0
    set numbers [dict create]
    foreach kind $cells {
      set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
      dict incr numbers $kind
      set inst [odb::dbInst_create $block $master spare_${site_index}_[string tolower $kind]_[expr {[dict get $numbers $kind] - 1}]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect [[$block findBTerm $clock] getNet]
          continue
        }
        set level [expr {$pin in {SETN RESETN} ? "high" : "low"}]
        if {[dict exists $nets $level]} {
          lassign [dict get $nets $level] net users last
          if {$last ne $inst} {
            incr users
          }
        }
        if {![dict exists $nets $level] || $users > 8} {
          set tie [odb::dbInst_create $block [expr {$level eq "high" ? $tie_high : $tie_low}] spare_${site_index}_tie_$ties]
          set net [odb::dbNet_create $block spare_${site_index}_tie_${ties}_$level]
          [$tie findITerm [expr {$level eq "high" ? "H" : "L"}]] connect $net
          $tie setLocation $site_x $site_y
          $tie setPlacementStatus PLACED
          lappend untouched [$tie getName]
          set area [expr {$area + [$tie_low getWidth] * [$tie_low getHeight]}]
          incr ties
          set users 1
        }
        dict set nets $level [list $net $users $inst]
        $iterm connect $net
      }
      set x [expr {round($site_x + (($index % $columns) - ($columns - 1) / 2.0) * $step_x)}]
      set y [expr {round($site_y + (($index / $columns) - ([llength $cells] / $columns) / 2.0) * $step_y)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$clock eq ""} {
        lappend untouched [$inst getName]
      }
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      incr index
      incr count
    }
    incr site_index
  }
}

# The supplies are joined before dont_touch is set, because global_connect
# passes over dont_touch cells.
global_connect
set_dont_touch [get_cells $untouched]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "SPARES: %d spare cells and %d ties at %d sites, %.1f um2, %.2f%% of the core" \
  $count $ties $site_index [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $core_area}]]
