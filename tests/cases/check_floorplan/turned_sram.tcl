# Bad input for scripts/check_floorplan.tcl: the placed partition with its
# first SRAM turned from MY to R0, so that its pins face away from the pin
# channel. The check must fail on that pair.
read_db $::env(MFP_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
    puts "turned [$inst getName] to R0"
    break
  }
}
write_db $::env(MFP_BAD_ODB)
