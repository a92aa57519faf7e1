# The north-east way SRAM, 4 um off the east edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 4 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
  }
}
