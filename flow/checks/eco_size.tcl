lassign $argv base_list eco_list limit

proc read_list {path} {
  if {![file readable $path]} {
    puts "ECO_SIZE FAIL: $path cannot be read"
    exit 1
  }
  set file [open $path]
  set instances [dict create]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[catch {llength $line} count] || $count != 6} {
      puts "ECO_SIZE FAIL: line $number of $path is not understood"
      exit 1
    }
    dict set instances [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  if {[dict size $instances] == 0} {
    puts "ECO_SIZE FAIL: $path lists no instance"
    exit 1
  }
  return $instances
}

set base [read_list $base_list]
set eco [read_list $eco_list]

# RENAMED INSTANCES
# Finishing renames an instance that shares its name with a net by adding
# _buffer, so such a pair is one instance under two names.
foreach name [dict keys $eco] {
  if {![regexp {^(.*)_buffer$} $name -> stem]} continue
  if {[dict exists $base $stem] && ![dict exists $base $name] && ![dict exists $eco $stem]} {
    dict set eco $stem [dict get $eco $name]
    dict unset eco $name
  }
}
foreach name [dict keys $base] {
  if {![regexp {^(.*)_buffer$} $name -> stem]} continue
  if {[dict exists $eco $stem] && ![dict exists $eco $name] && ![dict exists $base $stem]} {
    dict set base $stem [dict get $base $name]
    dict unset base $name
  }
}

# CLASSES
# A spare that is in both databases at the same place, with its own
# footprint (the flavour may change) and with another net on any pin, was
# taken by the ECO. It is rewired, not added or moved. An instance at another
# place or orientation is moved, whatever its master.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

set classes [dict create added {} moved {} taken {} resized {} removed {}]
set flavours 0
dict for {name placement} $eco {
  if {![dict exists $base $name]} {
    dict lappend classes added $name
    continue
  }
  lassign [dict get $base $name] old_master old_x old_y old_orient old_pins
  lassign $placement master x y orient pins
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    dict lappend classes moved $name
  } elseif {[string match spare_* $name] && $pins ne $old_pins && [footprint $master] eq [footprint $old_master]} {
    dict lappend classes taken $name
    if {$master ne $old_master} {
      incr flavours
    }
  } elseif {$master ne $old_master} {
    dict lappend classes resized $name
  }
}
dict for {name placement} $base {
  if {![dict exists $eco $name]} {
    dict lappend classes removed $name
  }
}

# A spare flop that an ECO takes is renamed to its register, because the
# equivalence check pairs registers by name. A new name at exactly the place,
# orientation and footprint of a spare that left is that spare.
set left [dict create]
foreach name [dict get $classes removed] {
  if {![string match spare_* $name]} continue
  lassign [dict get $base $name] master x y orient
  dict set left [list [footprint $master] $x $y $orient] $name
}
set added {}
foreach name [dict get $classes added] {
  lassign [dict get $eco $name] master x y orient
  set key [list [footprint $master] $x $y $orient]
  if {[dict exists $left $key]} {
    set spare [dict get $left $key]
    dict unset left $key
    dict lappend classes taken "$name ($spare)"
    dict set classes removed [lsearch -all -inline -not -exact [dict get $classes removed] $spare]
    if {$master ne [lindex [dict get $base $spare] 0]} {
      incr flavours
    }
  } else {
    lappend added $name
  }
}
dict set classes added $added

dict for {class names} $classes {
  set note ""
  if {$class eq "taken"} {
    set note " ($flavours of them on another flavour)"
  }
  puts "ECO_SIZE: [format %-8s $class] [format %5d [llength $names]]$note"
}
dict for {class names} $classes {
  foreach name [lrange [lsort $names] 0 4] {
    puts "ECO_SIZE:   $class $name"
  }
  if {[llength $names] > 5} {
    puts "ECO_SIZE:   $class ... [expr {[llength $names] - 5}] more"
  }
}

# Only added and moved instances count toward the limit.
set total [expr {[llength [dict get $classes added]] + [llength [dict get $classes moved]]}]
set reported "[llength [dict get $classes taken]] taken, [llength [dict get $classes resized]] resized and [llength [dict get $classes removed]] removed besides"
if {$total > $limit} {
  puts "ECO_SIZE FAIL: $total instances added or moved, above $limit ($reported)"
  exit 1
}
puts "ECO_SIZE PASS: $total instances added or moved, within $limit ($reported)"
