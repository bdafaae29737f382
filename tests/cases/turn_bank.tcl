read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# BAD INPUT
# One bank of the west column is turned back to R0, so its pins face the die edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

write_db $::env(FAULT_ODB)
