source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] checks scan_chains.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]
set clock_tree_built 1

set eco_dir [file normalize $::env(ECO_DIR)]
set eco_cells {}
set eco_count 0

proc eco_open {path} {
  read_db $path
  design_settings
  set_routing_layers -signal M2-M7 -clock M4-M7
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  regexp {^(SDFH|DFF|ICG|fake)} [[$inst getMaster] getName]
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::eco_cells $inst
  return $inst
}

proc new_net {} {
  incr ::eco_count
  return [odb::dbNet_create $::block "eco_$::eco\_net_$::eco_count"]
}

# PATCH FILE
# The patch names nets of the new netlist. Each one resolves to a net of the
# database: a register or port output, a base net of the same shape, or the
# output of a cell copied from the new netlist.
proc eco_read_patch {path} {
  set ::net_sources [dict create]
  set ::net_cells [dict create]
  set ::patch_registers {}
  set ::patch_endpoints {}
  set ::patch_clocks {}
  set ::patch_ports {}
  set ::patch_removed {}
  set ::patch_points {}
  set ::patch_renamed {}
  set ::point_nets {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^# (changed|added|removed) (.*)$} $line -> kind name]} {
      puts "ECO: register $name $kind"
      continue
    }
    if {$line eq "" || [string match #* $line]} continue
    set rest [lrange $line 1 end]
    switch -- [lindex $line 0] {
      net {dict lappend ::net_sources [lindex $rest 0] [lrange $rest 1 end]}
      cell {dict set ::net_cells [lindex $rest 3] $rest}
      register {lappend ::patch_registers $rest}
      endpoint {lappend ::patch_endpoints $rest}
      clock {lappend ::patch_clocks $rest}
      port {lappend ::patch_ports $rest}
      remove {lappend ::patch_removed [lindex $rest 0]}
      point {lappend ::patch_points $rest}
      rename {lappend ::patch_renamed $rest}
      default {error "ECO: line not understood in $path: $line"}
    }
  }
  close $file
  set ::resolved [dict create]
  set ::point_values [dict create]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

proc resolve {name} {
  if {[dict exists $::resolved $name]} {
    return [dict get $::resolved $name]
  }
  set net ""
  set sources {}
  if {[dict exists $::net_sources $name]} {
    set sources [dict get $::net_sources $name]
  }
  foreach source $sources {
    lassign $source kind first second third
    switch -- $kind {
      port {
        set net [[$::block findBTerm $first] getNet]
        # Follow the input buffer that placement put behind the port.
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net [output_net [[lindex $loads 0] getInst] Y]
        }
      }
      register {
        set inst [$::block findInst $first]
        if {$inst eq "NULL"} {
          error "ECO: register $first is not in the database"
        }
        set net [output_net $inst $second]
      }
      tie {
        set inst [new_inst [expr {$first eq "H" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] \
          "eco_$::eco\_tie_[incr ::eco_count]"]
        set net [output_net $inst $first]
      }
      point {
        if {![dict exists $::point_values $first]} {
          error "ECO: net $name takes point $first before the point is driven"
        }
        set net [dict get $::point_values $first]
      }
      reuse {
        set candidate [$::block findNet $first]
        if {$candidate eq "NULL"} continue
        set driver [driver_of $candidate]
        if {$driver ne "" && [[$driver getInst] getName] eq $second && [[$driver getMTerm] getName] eq $third} {
          set net $candidate
        }
      }
    }
    if {$net ne ""} break
  }
  if {$net eq ""} {
    if {![dict exists $::net_cells $name]} {
      error "ECO: net $name has no source in the database"
    }
    lassign [dict get $::net_cells $name] cell master output
    set inst [new_inst $master "eco_$::eco\_cell_[incr ::eco_count]"]
    foreach {pin input} [lrange [dict get $::net_cells $name] 4 end] {
      [$inst findITerm $pin] connect [resolve $input]
    }
    set net [output_net $inst $output]
  }
  dict set ::resolved $name $net
  return $net
}

proc form_gate {master args} {
  set inst [new_inst $master "eco_$::eco\_cell_[incr ::eco_count]"]
  foreach pin {A B} net $args {
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  return [output_net $inst Y]
}

proc buffered_loads {net} {
  set loads {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend work [[$inst findITerm Y] getNet]
      } else {
        lappend loads [$inst getName]
      }
    }
  }
  return [lsort -unique $loads]
}

# A clone that repair made of a gate has the gate's function and input nets.
proc same_gate {first second} {
  set pattern {x[0-9p]+f?_ASAP7_75t_[A-Z]+$}
  if {[regsub $pattern [[$first getMaster] getName] {}] ne [regsub $pattern [[$second getMaster] getName] {}]} {
    return 0
  }
  foreach iterm [$first getITerms] {
    if {![$iterm isInputSignal]} continue
    set other [$second findITerm [[$iterm getMTerm] getName]]
    if {$other eq "NULL" || [$other getNet] ne [$iterm getNet]} {
      return 0
    }
  }
  return 1
}

# Nets of the clones of a point's driver that feed the given loads, found
# upward through buffers.
proc clone_nets {driver pin loads} {
  set nets {}
  foreach load $loads {
    set inst [$::block findInst $load]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
      set source [driver_of $net]
      while {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set net [[[$source getInst] findITerm A] getNet]
        set source [driver_of $net]
      }
      if {$source eq "" || ![string match clone* [[$source getInst] getName]]} continue
      if {[[$source getMTerm] getName] eq $pin && [same_gate [$source getInst] $driver]} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Scan inputs in the buffer trees under the given loads, each with the net
# that its tree hangs on now
proc scan_inputs_behind {iterms} {
  set found {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set work [list [[$inst findITerm Y] getNet]]
    while {[llength $work]} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          error "ECO: [$bterm getName] hangs behind [$inst getName], a load of a patch point"
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend found [list $load [$iterm getNet]]
        } elseif {[string match BUF* [[$load_inst getMaster] getName]]} {
          lappend work [[$load_inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

proc eco_apply_patch {} {
  set ::old_nets {}
  set ::eco_scan_inputs {}

  # New registers take the scan flop of their drive, as scan insertion did.
  foreach register $::patch_registers {
    lassign $register name master
    regsub {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master {SDFHx\1_ASAP7_75t_\2} master
    new_inst $master $name
    puts "ECO: register $name added as $master"
  }

  # PATCH POINTS
  # Every load of a patch point moves to the net of its new value. The loads
  # are first held to those of the synthesized net, because repair may have
  # cloned its driver and left some loads on the clone.
  foreach point $::patch_points {
    lassign $point net_name old_name driver_name pin loads form other
    set driver [$::block findInst $driver_name]
    if {$driver eq "NULL"} {
      error "ECO: driver $driver_name of patch point $old_name is not in the database"
    }
    set old [[$driver findITerm $pin] getNet]
    if {$old eq "NULL"} {
      error "ECO: patch point $old_name has no net on $driver_name/$pin"
    }
    # A load that repair cloned computes what its original does, so it moves
    # with the others. A missing load may hang on a clone of the driver, whose
    # loads then move too. Any other missing load stops here.
    set sources [list $old]
    set found [lsort [lsearch -all -inline -not -glob [buffered_loads $old] "eco_$::eco\_*"]]
    set missing [lmap load $loads {expr {$load in $found ? [continue] : $load}}]
    if {[llength $missing]} {
      foreach net [clone_nets $driver $pin $missing] {
        lappend sources $net
        set found [lsort -unique [concat $found [lsearch -all -inline -not -glob [buffered_loads $net] "eco_$::eco\_*"]]]
        puts "ECO: patch point $old_name also drives [$net getName] through a clone of $driver_name"
      }
      set missing [lmap load $loads {expr {$load in $found ? [continue] : $load}}]
    }
    set extra [lsearch -all -inline -not -glob [lmap load $found {expr {$load in $loads ? [continue] : $load}}] clone*]
    if {[llength $extra] || [llength $missing]} {
      error "ECO: patch point $old_name has the loads {$found} in the database, not {$loads}"
    }
    # New cells stay on the old net, because they were built on its old value.
    # A scan input stays too, so that the chain still shifts the register.
    set moved {}
    foreach source $sources {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
            && [lsearch -exact $::eco_cells [$iterm getInst]] < 0} {
          lappend moved $iterm
        }
      }
    }
    set net [resolve $net_name]
    if {$form eq "invert"} {
      set net [form_gate INVx1_ASAP7_75t_L $net]
    } elseif {$form ne "copy"} {
      lassign $form outer inner inner_inverted signal_inverted other_inverted
      if {$signal_inverted} {
        set net [form_gate INVx1_ASAP7_75t_L $net]
      }
      if {$inner eq "and"} {
        set other_net [resolve $other]
        if {$other_inverted} {
          set other_net [form_gate INVx1_ASAP7_75t_L $other_net]
        }
        set net [form_gate AND2x2_ASAP7_75t_L $net $other_net]
      }
      if {$inner_inverted} {
        set net [form_gate INVx1_ASAP7_75t_L $net]
      }
      set net [form_gate [expr {$outer eq "and" ? "AND2x2_ASAP7_75t_L" : "OR2x2_ASAP7_75t_L"}] $old $net]
    }
    # A scan input behind a moved buffer goes back to the old net, or the
    # chain would shift the new logic (r28: chain 3 was cut so).
    set scan_inputs [scan_inputs_behind $moved]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    foreach pair $scan_inputs {
      lassign $pair si old_net
      $si disconnect
      $si connect $old_net
      lappend ::eco_scan_inputs $si
      puts "ECO: scan input [[$si getInst] getName]/SI kept on [$old_net getName], the old value of $old_name"
    }
    foreach source $sources {
      lappend ::old_nets [$source getName]
    }
    lappend ::point_nets [$net getName]
    dict set ::point_values $old_name $net
    puts "ECO: point [$old getName] takes $net_name ($form), [llength $loads] loads"
  }

  foreach endpoint $::patch_endpoints {
    lassign $endpoint name pin net_name
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [resolve $net_name]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
    $iterm connect $net
  }

  # Output ports leave through the buffer that placement put in front of them.
  foreach port $::patch_ports {
    lassign $port name net_name
    set driver [driver_of [[$::block findBTerm $name] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "ECO: output $name has no port buffer to take the new logic"
    }
    set input [[$driver getInst] findITerm A]
    lappend ::old_nets [[$input getNet] getName]
    $input disconnect
    $input connect [resolve $net_name]
  }

  # A removed register leaves its chain joined around it.
  foreach name $::patch_removed {
    set inst [$::block findInst $name]
    set next {}
    if {[$inst findITerm SI] ne "NULL"} {
      set scan_in [[$inst findITerm SI] getNet]
      set next [next_stage [[$inst findITerm QN] getNet]]
    }
    if {[lindex $next 0] eq "flop"} {
      set si [[lindex $next 1] findITerm SI]
      $si disconnect
      $si connect $scan_in
    } elseif {[lindex $next 0] eq "port"} {
      error "ECO: removed register $name ends a chain"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend ::old_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    puts "ECO: register $name removed"
  }
  puts "ECO: [llength $::eco_cells] cells added, [llength $::patch_points] patch points,\
    [llength $::patch_endpoints] register and macro pins reconnected"
}

# UNLOADED OUTPUTS
# A net with a driver and no load has no guide, and the detailed router stops
# on its pin (DRT-0222 on the dead base cells that ECO A keeps), so such nets
# go and the pins stay open.
# Only nets that the patch touched are dropped. The base netlist has 159
# unloaded nets of its own (inverters that name the banks' kept copies, and
# tie cells), which the base route took as they are.
proc eco_drop_unloaded {} {
  set dropped 0
  set touched [dict create]
  foreach name $::old_nets {
    dict set touched $name 1
  }
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    if {[is_register [[lindex $iterms 0] getInst]]} continue
    odb::dbNet_destroy $net
    incr dropped
  }
  puts "ECO: $dropped nets without a load removed"
}

# RENAMED REGISTERS
# A register that the patched synthesis names anew takes that name, so that
# the database and the patched netlist pair their registers by name. This
# runs last, because every other step finds the register by its base name.
proc eco_rename_registers {} {
  foreach pair $::patch_renamed {
    lassign $pair old new
    set inst [$::block findInst $old]
    if {$inst eq "NULL"} {
      error "ECO: renamed register $old is not in the database"
    }
    $inst rename $new
    puts "ECO: register $old renamed $new"
  }
}

# DEAD GATES
# Logic that fed only the replaced pins has no load left and goes, back to
# the registers and ports.
proc eco_remove_dead {{keep_base 0}} {
  set removed 0
  set work $::old_nets
  while {[llength $work]} {
    set net [$::block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} continue
    if {$keep_base && [lsearch -exact $::eco_cells $inst] < 0} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend work [$input getName]
      }
    }
    set gone($inst) 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  # A copied cell can die too, when a later rewire took its only load.
  set ::eco_cells [lmap inst $::eco_cells {expr {[info exists gone($inst)] ? [continue] : $inst}}]
  puts "ECO: $removed dead cells removed"
}

# PLACEMENT OF NEW CELLS
# Each new cell goes to the centre of the cells that it connects to, which
# settles in a few rounds. Nets with more than 32 pins are left out so that a
# reset or enable does not pull everything to the middle.
proc eco_place_new {} {
  set position [dict create]
  foreach inst $::eco_cells {
    dict set position $inst {}
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $::eco_cells {
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $position $neighbour]} {
            set place [dict get $position $neighbour]
            if {$place eq ""} continue
          } else {
            set place [$neighbour getLocation]
          }
          set x [expr {$x + [lindex $place 0]}]
          set y [expr {$y + [lindex $place 1]}]
          incr count
        }
      }
      if {$count} {
        dict set position $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
      }
    }
  }
  set core [$::block getCoreArea]
  foreach inst $::eco_cells {
    set place [dict get $position $inst]
    if {$place eq ""} {
      set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

# TAPS ON LARGE NETS
# Placement leaves nets of more than 32 pins out, so a new cell on a reset or
# enable can sit far from the branch of the tree that the patch gave it (a
# 751 ps wire on the ECO A drop flop). Such a cell takes the signal from the
# branch of the same buffer tree and phase whose driver is nearest.
proc tree_branches {net} {
  set parity 0
  set top $net
  while {1} {
    set driver [driver_of $top]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::eco_cells $inst] >= 0 || ![regexp {^(BUF|INV)} $master]} break
    if {[string match INV* $master]} {
      set parity [expr {!$parity}]
    }
    set top [[$inst findITerm A] getNet]
  }
  set branches {}
  set work [list $top 0]
  while {[llength $work]} {
    lassign [lrange $work end-1 end] current phase
    set work [lrange $work 0 end-2]
    if {$phase == $parity} {
      lappend branches $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [lsearch -exact $::eco_cells $inst] >= 0 || ![regexp {^(BUF|INV)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend work $output [expr {[string match INV* $master] ? !$phase : $phase}]
    }
  }
  return $branches
}

proc eco_near_taps {} {
  set moved 0
  foreach inst $::eco_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getITerms]] <= 32} continue
      set best $net
      set best_distance ""
      foreach branch [tree_branches $net] {
        set driver [driver_of $branch]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "ECO: $moved inputs of new cells moved to a nearer branch of their tree"
}

# SPARE CELLS
# New cells take free spares first (flow/eco_spares.tcl). A new register
# takes a spare flop only where the flop's clock comes from the port of the
# register's peers, so that it stays on a leaf of its own clock. A register
# behind a new clock gate is placed new.
proc eco_use_spares {} {
  set clocks [dict create]
  foreach clock $::patch_clocks {
    lassign $clock name pin kind source
    if {$kind eq "gate"} continue
    foreach peer $source {
      set peer_inst [$::block findInst $peer]
      if {$peer_inst eq "NULL"} continue
      set port [clock_port [[$peer_inst findITerm CLK] getNet]]
      if {$port ne ""} {
        dict set clocks $name $port
        break
      }
    }
  }
  set ::eco_cells [eco_take_spares $::eco_cells $clocks]
}

# CLOCK LEAVES
# A new register joins the leaf net of the nearest base register on its
# clock, so no tree is built for it.
proc eco_join_clocks {} {
  foreach clock $::patch_clocks {
    lassign $clock name pin kind source
    set iterm [[$::block findInst $name] findITerm $pin]
    if {$kind eq "gate"} {
      set net [output_net [$::block findInst $source] [lindex $clock 4]]
    } else {
      lassign [[$::block findInst $name] getLocation] x y
      set net ""
      set best ""
      foreach peer $source {
        set peer_inst [$::block findInst $peer]
        if {$peer_inst eq "NULL"} continue
        set leaf [[$peer_inst findITerm CLK] getNet]
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set net $leaf
        }
      }
      if {$net eq ""} {
        error "ECO: no clock leaf found for $name"
      }
      # A spare flop that the register took keeps its own leaf.
      set own [$iterm getNet]
      if {$own ne "NULL" && [clock_port $own] eq [clock_port $net]} {
        puts "ECO: $name/$pin keeps the spare flop's clock leaf [$own getName]"
        continue
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    puts "ECO: $name/$pin on clock leaf [$net getName]"
  }
}

# SCAN CHAINS
# A new scan flop goes into the chain of its clock right after the nearest
# flop on that clock, and takes that flop's scan enable net. Spare flops have
# no output net and are on no chain, so they are passed over.
proc eco_join_scan {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $::eco_cells $inst] < 0
        && [[$inst findITerm QN] getNet] ne "NULL"} {
      lappend flops $inst
    }
  }
  foreach inst $::eco_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best ne "" && $distance >= $best} continue
      if {[clock_port [[$flop findITerm CLK] getNet]] ne $port} continue
      set next [next_stage [[$flop findITerm QN] getNet]]
      if {[lindex $next 0] ne "flop" || [string match *.meta_reg* [$flop getName]]} continue
      set best $distance
      set previous $flop
      set following [lindex $next 1]
    }
    if {$best eq ""} {
      error "ECO: no chain on $port for [$inst getName]"
    }
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    [$inst findITerm SI] connect [output_net $previous QN]
    set si [$following findITerm SI]
    $si disconnect
    $si connect [output_net $inst QN]
    puts "ECO: [$inst getName] joins the $port chain between [$previous getName] and [$following getName]"
  }
}

# LEGALIZATION
# Every cell but the new ones is locked, so only new cells move. A taken
# spare stays where it is.
proc eco_legalize {} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::eco_cells $inst] >= 0 && [lsearch -exact $::eco_spares_taken $inst] < 0} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

# LIMIT CHECK
# Slew and capacitance violations over the whole design on placement
# estimates. The patch stage counts them on the base database first and
# fails if the patched database has more.
proc eco_limit_violations {} {
  estimate_parasitics -placement
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc eco_check_limits {before} {
  lassign $before slew_before cap_before
  lassign [eco_limit_violations] slew cap
  puts "ECO_LIMITS: slew violations $slew_before -> $slew, capacitance violations $cap_before -> $cap at placement"
  if {$slew > $slew_before || $cap > $cap_before} {
    report_check_types -max_slew -max_capacitance -violators
    error "ECO_LIMITS: the patch adds slew or capacitance violations"
  }
}

# LOCAL REPAIR
# Every instance and net outside the ECO is marked do-not-touch, so repair
# only sizes and buffers the new logic and the registers that it feeds. A
# base cell with an input on a net of the new logic stays free, because
# repair stops at the first held load before which it would put a buffer
# (ODB-1211 with RSZ-3006 in repair_design, ODB-0370 in repair_timing) and
# leaves every later net as it was. Such a cell goes back to its own size
# and place after repair, so only its threshold voltage may change. A cell
# that goes back to its own size can leave the net that it drives over the
# slew limit, so repair_design runs again with those cells held, where it
# can only buffer their nets, for up to three more rounds.
proc eco_hold_base {touched free} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $touched $inst] && ![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $touched $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc eco_repair {} {
  set touched [dict create]
  foreach endpoint $::patch_endpoints {
    dict set touched [$::block findInst [lindex $endpoint 0]] 1
  }
  foreach inst $::eco_cells {
    dict set touched $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  set loads [dict create]
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![dict exists $touched $load_inst]} {
          dict set loads $load_inst [list [[$load_inst getMaster] getName] [$load_inst getLocation]]
        }
      }
    }
  }
  puts "ECO: [dict size $loads] base cells that load new nets are left free in repair"
  set held [eco_hold_base $touched $loads]
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before $inst 1
  }

  # A repair step that stops on an untouchable pin is reported and the stage
  # goes on, because the patch itself is complete by now.
  estimate_parasitics -placement
  foreach step {
    {repair_design -slew_margin 20 -cap_margin 10}
    {repair_timing -setup -skip_last_gasp -max_passes 5}
    {repair_timing -hold -hold_margin 5}
  } {
    if {[catch $step message]} {
      puts "ECO: [lindex $step 0] stopped: $message"
    }
  }

  eco_release $held
  set restored [eco_keep_base_sizes $loads]
  set free $loads
  for {set round 2} {[llength $restored] && $round <= 4} {incr round} {
    foreach inst $restored {
      dict unset free $inst
    }
    set held [eco_hold_base $touched $free]
    estimate_parasitics -placement
    puts "ECO: repair_design round $round with [llength $restored] more base cells held at their own size"
    if {[catch {repair_design -slew_margin 20 -cap_margin 10} message]} {
      puts "ECO: repair_design stopped: $message"
    }
    eco_release $held
    set restored [eco_keep_base_sizes $loads]
  }
  set repaired {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before $inst]} {
      lappend repaired $inst
    }
  }
  lappend ::eco_cells {*}[eco_take_spares $repaired]
  # Slack at the pins that the patch reconnected, on placement estimates.
  set pins {}
  foreach endpoint [concat $::patch_endpoints $::patch_registers] {
    set inst [$::block findInst [lindex $endpoint 0]]
    if {[$inst findITerm D] ne "NULL"} {
      lappend pins [get_pins -quiet "[lindex $endpoint 0]/D"]
    }
  }
  if {[llength $pins]} {
    report_checks -to $pins -path_delay max -format end
    report_checks -to $pins -path_delay min -format end
  }
  # Worst paths through the new values of the patch points.
  foreach name $::point_nets {
    set net [get_nets -quiet $name]
    if {[llength $net]} {
      report_checks -through $net -path_delay max -format end
    }
  }
}

# SIZING OF THE NEW LOGIC
# The new cells take the fastest threshold voltage, and setup repair then
# sizes them alone. Every other instance is held, and repair may not buffer,
# clone or swap pins, since a buffer before a held load stops it (RSZ-3006,
# RSZ-3009 on ECO A).
proc eco_size_new {} {
  set swapped 0
  foreach inst $::eco_cells {
    set name [[$inst getMaster] getName]
    if {[is_register $inst] || ![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} fast]} continue
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "ECO: $swapped new cells on SLVT"

  # Taken spares are held with the base, since they keep their size.
  set held {}
  foreach inst [$::block getInsts] {
    if {([lsearch -exact $::eco_cells $inst] < 0 || [lsearch -exact $::eco_spares_taken $inst] >= 0)
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  estimate_parasitics -placement
  if {[catch {repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal -skip_last_gasp -max_passes 10} message]} {
    puts "ECO: repair_timing stopped: $message"
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Worst paths through the new values of the patch points
  foreach name $::point_nets {
    set net [get_nets -quiet $name]
    if {[llength $net]} {
      report_checks -through $net -path_delay max -format end
    }
  }
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
}

# Base cells and taken spares changed in size go back to their own size at
# the threshold voltage that repair chose, and moved ones to their own place.
proc eco_keep_base_sizes {before} {
  set new [dict create]
  foreach inst $::eco_cells {
    dict set new $inst 1
  }
  foreach inst $::eco_spares_taken {
    dict unset new $inst
  }
  set pattern {^(.*)_ASAP7_75t_([A-Z]+)$}
  set restored {}
  set replaced 0
  dict for {inst base} $before {
    if {[dict exists $new $inst]} continue
    lassign $base master location
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      regexp $pattern $master -> old_stem old_vt
      regexp $pattern $now -> new_stem new_vt
      if {$old_stem ne $new_stem} {
        $inst swapMaster [[ord::get_db] findMaster ${old_stem}_ASAP7_75t_$new_vt]
        lappend restored $inst
      }
    }
    # Repair shifts a cell that it upsizes at the core's edge to keep it
    # inside, so the cell goes back to its own place as well.
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      incr replaced
    }
  }
  puts "ECO: [llength $restored] base cells back to their own size, $replaced to their own place"
  return $restored
}

# Clock pins of the registers that new logic feeds, and their margins in ps.
# The uncertainties are those of constraints/clocks.sdc.
set eco_new_setup_margin 60
set eco_clock_uncertainty 30
set eco_hold_uncertainty 10
proc eco_new_cone_clock_pins {} {
  set seen [dict create]
  set registers [dict create]
  set work {}
  foreach inst $::eco_cells {
    if {[is_register $inst]} {
      dict set registers $inst 1
    }
    lappend work $inst
  }
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[is_register $next]} {
          if {[[$load getMTerm] getName] ne "SI"} {
            dict set registers $next 1
          }
        } elseif {![dict exists $seen $next]} {
          lappend work $next
        }
      }
    }
  }
  # A clock gate's uncertainty would not reach the registers behind it
  set pins {}
  foreach inst [dict keys $registers] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# REPAIR ON GLOBAL ROUTES
# ECO A routes the whole design globally with the settings of the base's
# global route and repairs on those wires as the base did, base cells
# included, because its new logic reaches far into the lock grant and a
# repair held to the new cells cannot buffer (RSZ-3006). The route stage
# takes every net from its guides.
proc eco_repair_routed {} {
  # The base's wires no longer fit the changed nets, and the route stage
  # removes them all anyway.
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file [file join $::eco_dir eco_congestion.rpt]

  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 10

  # Registers after new logic get more setup margin. In r28 such paths lost
  # up to 85 ps from these global routes to the routed extraction, because
  # the new cells' long nets carried 30 to 50% more wire capacitance there.
  set new_clock_pins [eco_new_cone_clock_pins]
  set_clock_uncertainty -setup [expr {$::eco_clock_uncertainty + $::eco_new_setup_margin}] $new_clock_pins
  set_clock_uncertainty -hold $::eco_hold_uncertainty $new_clock_pins
  puts "ECO: [llength $new_clock_pins] registers after new logic repaired with $::eco_new_setup_margin ps more setup margin"
  repair_timing -setup -skip_last_gasp -setup_margin 20 -repair_tns 100 -max_passes 10 -skip_buffer_removal

  # A base cell keeps its place, so it keeps its size and may change only its
  # threshold voltage. Upsized base cells overlapped their neighbours, which
  # the legalization of new cells cannot mend, so they go back to their size
  # and a second pass repairs without sizing.
  eco_keep_base_sizes $before
  repair_timing -setup -skip_last_gasp -setup_margin 20 -repair_tns 100 -max_passes 5 -skip_buffer_removal \
    -skip_size_down -sequence "swap,buffer,clone,split"
  eco_keep_base_sizes $before
  unset_clock_uncertainty -setup -hold $new_clock_pins

  # HOLD
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1
  eco_keep_base_sizes $before

  # The buffers and clones of repair take spares where it left them.
  set repaired {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before $inst]} {
      lappend repaired $inst
    }
  }
  lappend ::eco_cells {*}[eco_take_spares $repaired]

  global_route -start_incremental
  eco_legalize
  global_route -end_incremental -congestion_report_file [file join $::eco_dir eco_congestion_repair.rpt]
  check_placement -verbose

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
}

# INCREMENTAL GLOBAL ROUTE
# Nets on new cells lose their wires and are routed again in the global
# routing that started when the database was opened.
proc eco_route_changed {} {
  set changed [dict create]
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach name $::old_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed $name $net
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file [file join $::eco_dir eco_congestion.rpt]
}
