source [file join [file dirname [info script]] setup.tcl]

set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# LEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# CORNERS
# The macros have a typical view only, so the same view stands in at every corner.
source [file join $platform liberty_suppressions.tcl]
suppress_message STA 1111
suppress_message STA 1140
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach lib [concat [kit_libs $kit_corner $vts] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

set flow_sdc [file join $root constraints flow.sdc]

# Settings that every stage needs once the design is loaded.
proc design_settings {} {
  read_sdc $::flow_sdc
  source [file join $::platform setRC.tcl]
  foreach pattern $::dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc load_stage {name} {
  read_db [file join $::build_dir $name.odb]
  design_settings
  set_routing_layers -signal M1-M7 -clock M4-M7
}
