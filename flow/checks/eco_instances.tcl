foreach name {CHECK_DB INSTANCE_LIST} {
  if {![info exists ::env($name)]} {
    puts "ECO_SIZE FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_DB)]} {
  puts "ECO_SIZE FAIL: $::env(CHECK_DB) cannot be read"
  exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "ECO_SIZE FAIL: $::env(CHECK_DB) is no database ($message)"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ECO_SIZE FAIL: $::env(CHECK_DB) holds no block"
  exit 1
}

# INSTANCE LIST
# Fillers are left out, because finishing places them across the whole core.
# A spare cell also lists the net on each of its signal pins, so that the
# count can tell a spare that an ECO rewired from one that it left alone.
set list [open $::env(INSTANCE_LIST) w]
set listed 0
set fillers 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fillers
    continue
  }
  set pins {}
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    incr spares
  }
  lassign [$inst getLocation] x y
  puts $list [list [$inst getName] $master $x $y [$inst getOrient] $pins]
  incr listed
}
close $list
puts "ECO_SIZE: $listed instances listed from $::env(CHECK_DB), $spares of them spares, $fillers fillers left out"
