set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$core xMin] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# WAY SRAMS
# Two columns flush with the west and east edges. Every SRAM has its pins on its
# west edge, so the west column is mirrored, and the north row is flipped to
# bring the address pins of all four to the middle of the slice.
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [$inst getName]
  }
}
set ways [lsort -dictionary $ways]
if {[llength $ways] != 4} {
  utl::error FLW 811 "expected four way SRAMs, found [llength $ways]"
}
set sram_width 16.72
set sram_height 84.0
set east [expr {$west + $width - $sram_width}]
set north [expr {$south + $height - $sram_height}]

place_macro -macro_name [lindex $ways 0] -location [list $west $south] -orientation MY -exact
place_macro -macro_name [lindex $ways 1] -location [list $west $north] -orientation R180 -exact
place_macro -macro_name [lindex $ways 2] -location [list $east $south] -orientation R0 -exact
place_macro -macro_name [lindex $ways 3] -location [list $east $north] -orientation MX -exact
