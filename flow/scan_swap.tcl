set block [ord::get_db_block]

# Every DFFHQN flop becomes the SDFH of its drive and threshold. The reset synchronizers use
# DFFASRHQN and stay out. SI and SE are left open here and joined when the chains are stitched,
# because a scan enable net of 17,000 pins stalls the parasitic estimates of global placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} continue
  set new_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "SCAN: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "SCAN: $swapped flops swapped to SDFH"
