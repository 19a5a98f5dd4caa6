# Floorplan case: the placed block with its first north-row directory macro turned from R180 to R0
read_db $::env(PLACED_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R180"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}
write_db $::env(CASE_ODB)
