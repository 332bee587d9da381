set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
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
  return [[lindex [$net getBTerms] 0] getName]
}

# FLOPS BY CLOCK
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "SCAN: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CHAIN ORDER
# Each chain takes a vertical strip of the die and snakes through it in bands of 5.4 um.
set band 5.4
proc strip_order {flops} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $::band)}] $flop
  }
  set order {}
  set reverse 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {$reverse} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap flop $sorted {lindex $flop 0}]
    set reverse [expr {!$reverse}]
  }
  return $order
}

set chains {}
set core_flops [lsort -real -index 1 [dict get $flops clk]]
set core_chains 7
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set i 0} {$i < $core_chains} {incr i} {
  lappend chains [strip_order [lrange $core_flops [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]]
}
lappend chains [strip_order [dict get $flops pclk]]

# SCAN ENABLE
# Every 24 flops along a chain share one scan enable buffer, placed at their centre.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set group_size 24
set chain_index 0
foreach chain $chains {
  for {set first 0} {$first < [llength $chain]} {incr first $group_size} {
    set group [lrange $chain $first [expr {$first + $group_size - 1}]]
    set name scan_enable_${chain_index}_[expr {$first / $group_size}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach flop $group {
      [$flop findITerm SE] connect $net
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  incr chain_index
}

# STITCH
# SDFH has only QN, so every chain inverts at each stage. A chain never ends on the first stage
# of a synchronizer, so that scan_out does not sample a metastable flop.
set index 0
foreach chain $chains {
  while {[string match *.meta_reg* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"]
      $output connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts "SCAN: chain $index has [llength $chain] flops"
  incr index
}
