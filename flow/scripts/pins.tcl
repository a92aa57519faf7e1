# Bits of a port or bus, least significant first.
proc pin_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 801 "pin plan: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads the pins evenly from lo to hi (um) along one die edge, on the
# layer's routing tracks, in the order given (west to east, south to north).
proc pin_row {side layer names lo hi} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$side in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set dbu [$block getDbUnitsPerMicron]
  set lo_dbu [expr {round($lo * $dbu)}]
  set hi_dbu [expr {round($hi * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $lo_dbu && $track <= $hi_dbu} {
      lappend usable $track
    }
  }

  set pins {}
  foreach name $names {
    lappend pins {*}[pin_bits $name]
  }
  set count [llength $pins]
  if {$count > [llength $usable]} {
    utl::error FLW 802 "pin plan: $count pins do not fit on $side between $lo and $hi um"
  }

  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length [expr {max(4 * $width, [$tech_layer getArea] / $width)}]
  if {$side in {south north}} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  set die [$block getDieArea]
  set step [expr {$count > 1 ? ([llength $usable] - 1) / double($count - 1) : 0}]
  set start [expr {$count > 1 ? 0 : [llength $usable] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set at [expr {[lindex $usable [expr {$start + int(round($i * $step))}]] / double($dbu)}]
    switch $side {
      south {set location [list $at [expr {[$die yMin] / double($dbu)}]]}
      north {set location [list $at [expr {[$die yMax] / double($dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $at]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $at]}
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  return $count
}

# Places one pin on the track nearest the position (um).
proc pin_at {side layer name position} {
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  pin_row $side $layer [list $name] [expr {$position - $pitch / 2}] [expr {$position + $pitch / 2}]
}

# Reads a pin-order file: one port or bus a line, '#' starts a comment.
proc read_pin_order {path} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend names {*}$line
    }
  }
  close $handle
  return $names
}

# Fails when a port has been left out of the plan.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 803 "pin plan leaves out [llength $missing] ports: [lrange $missing 0 9]"
  }
}
