# TABLE READ REGISTERS
# The word select and the response register are fixed in the channel between
# the banks, around the table's mid-height, before global placement. Left free,
# the placer pulled them toward the slices' pins, beside one bank, and the other
# bank's entries crossed the table inside the read cycle. A placement region
# for them set off the placer's first timing-driven pass before the cells had
# spread, and that pass keeps its buffers.
set block [ord::get_db_block]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend tables [list $inst [[$inst getBBox] xMin]]
  }
}
if {[llength $tables] != 4} {
  utl::error FLW 851 "expected four table SRAMs, found [llength $tables]"
}
set tables [lmap entry [lsort -integer -index 1 $tables] {lindex $entry 0}]
set west_bank [[lindex $tables 1] getBBox]
set east_bank [[lindex $tables 2] getBBox]
set x0 [$west_bank xMax]
set x1 [$east_bank xMin]
set centre [expr {([$west_bank yMin] + [$west_bank yMax]) / 2}]

# CHANNEL ROWS
# Every other row, nearest the centre first, so that hold and repair buffers
# keep room beside the registers.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
    lappend rows [list $row [$box yMin]]
  }
}
set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
set nearest 0
set distance {}
for {set i 0} {$i < [llength $rows]} {incr i} {
  set box [[lindex $rows $i] getBBox]
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}]
  if {$distance eq "" || $offset < $distance} {
    set nearest $i
    set distance $offset
  }
}
set order [list [lindex $rows $nearest]]
for {set step 2} {$step < [llength $rows]} {incr step 2} {
  foreach i [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
    if {$i >= 0 && $i < [llength $rows]} {
      lappend order [lindex $rows $i]
    }
  }
}

# PLACEMENT
# Two registers a row, after the row's end cap and two sites apart.
# The table writer's bank select joins them: it drives 555 loads in the table
# and 3 elsewhere, and left free it was placed in the south strip at the foot of
# the middle channel, beside its enable logic. Every table read then started in
# the south strip and ended in the north one, whose clocks part at the root, and
# the derates on the two clock paths cost those reads about 50 ps of setup.
set registers [lmap cell [get_cells {u_backend_table/br_backend* u_backend_table/read_word* u_backend_table/read_sram*
    u_table_writer/active_bank*}] {
  sta::sta_to_db_inst $cell
}]
if {[llength $registers] != 23} {
  utl::error FLW 852 "expected 23 table read registers, found [llength $registers]"
}
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= [$west_bank yMin]} {
    lappend fixed $inst
  }
}
foreach row $order {
  if {![llength $registers]} break
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  set east [$box xMax]
  foreach inst $fixed {
    set cap [$inst getBBox]
    if {[$cap yMin] != [$box yMin]} continue
    if {[$cap xMin] <= $x} {
      set x [expr {max($x, [$cap xMax])}]
    } else {
      set east [expr {min($east, [$cap xMin])}]
    }
  }
  foreach slot {0 1} {
    if {![llength $registers]} break
    set inst [lindex $registers 0]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $east} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set registers [lrange $registers 1 end]
    incr x [expr {$width + 2 * $site}]
  }
}
if {[llength $registers]} {
  utl::error FLW 853 "[llength $registers] table read registers found no room between the banks"
}
