read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first {u_expiry_queue[0].} $name] == 0 && [[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm wclk]
    puts "PLANT: [$inst getName]/wclk taken off [[$iterm getNet] getName]"
    $iterm disconnect
    break
  }
}
if {![info exists iterm]} {
  error "PLANT: no expiry queue macro found"
}

write_db $::env(BAD_DB)
