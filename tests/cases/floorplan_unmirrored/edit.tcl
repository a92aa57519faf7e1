# The south-west way SRAM unmirrored, its pins against the west edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setOrient R0
    $inst setLocation $x $y
  }
}
