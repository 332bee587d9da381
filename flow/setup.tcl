set design bletilla_gts
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $root build $design]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]

# KIT LIBRARIES
proc kit_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend files [file join $::lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
    }
    lappend files [file join $::lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend files [file join $::lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}

set vts {RVT LVT SLVT}
# Logic and flops are mapped in LVT, which is faster than RVT at the same
# footprint. SLVT is left to timing repair, to keep it within its share.
set synth_vts {LVT}

# MACROS
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs [file join $lib_dir $macro.lib]
  lappend macro_lefs [file join $platform lef $macro.lef]
}

set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag {R L SL} {
  lappend cell_lefs [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

# Cells of 0.33 drive and below crowd the pins, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

set rtl_files {}
foreach line [split [string trim [exec cat [file join $root rtl files.f]]] "\n"] {
  lappend rtl_files [file join $root [string trim $line]]
}
