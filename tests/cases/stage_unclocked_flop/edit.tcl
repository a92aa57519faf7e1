# One flop loses its clock, which leaves its D an unconstrained endpoint.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
