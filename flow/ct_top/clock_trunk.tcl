source $::env(FLOW_DIR)/scripts/column_balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spacing [expr {round($::env(CTS_TRUNK_SPACING) * $dbu)}]

# STRIPS AND CHANNELS
# The slices stand in one row, so everything below their bottom edge is the
# south strip and everything above their top edge the north strip.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_slice"} continue
  set box [$inst getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
set south_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 1}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}]]
set channels {}
set boundaries {}
foreach west [lrange $slice_boxes 0 end-1] east [lrange $slice_boxes 1 end] {
  lappend channels [list [lindex $west 2] [lindex $east 0]]
  lappend boundaries [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
}
foreach box $slice_boxes {
  lappend boundaries [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
}
set boundaries [lsort -integer $boundaries]

# COLUMNS AROUND MACROS
# A strip's macros stand in a row with narrow gaps, and a column boundary in a
# gap split the gap's sinks between two columns. The tree of the column on the
# far side then drove them from the next gap, and its leaf wires ran round the
# macro: 13 clock pins of the north strip at 210 ps after routing, 60 ps at the
# tree stage. Within the macros' span the boundaries are therefore the macros'
# middles, so that each gap and the band below it make one column.
proc strip_boundaries {boundaries y_min y_max} {
  set block [ord::get_db_block]
  set middles {}
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "ct_slice"} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y_min || [$box yMax] > $y_max} continue
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend west [$box xMin]
    lappend east [$box xMax]
  }
  if {![llength $middles]} {
    return $boundaries
  }
  set west [tcl::mathfunc::min {*}$west]
  set east [tcl::mathfunc::max {*}$east]
  set result $middles
  foreach boundary $boundaries {
    if {$boundary < $west || $boundary > $east} {
      lappend result $boundary
    }
  }
  return [lsort -integer $result]
}

proc channel_of {x channels} {
  set index 0
  foreach channel $channels {
    lassign $channel west east
    if {$x >= $west && $x <= $east} {
      return $index
    }
    incr index
  }
  return -1
}

# A clock buffer centred on X Y (ct_clock_buffer places by its corner).
proc place_buffer {master name input x y} {
  ct_clock_buffer $master $name $input [expr {round($x - [$master getWidth] / 2.0)}] \
    [expr {round($y - [$master getHeight] / 2.0)}]
}

proc box_centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# The sinks of a strip, split into columns half a slice wide, each column on a
# buffer of its own that hangs on the strip's net.
proc hang_columns {master name strip_net sinks boundaries} {
  set columns [dict create]
  foreach sink $sinks {
    set column 0
    foreach boundary $boundaries {
      if {[lindex $sink 0] > $boundary} {
        incr column
      }
    }
    dict lappend columns $column $sink
  }
  dict for {column members} $columns {
    lassign [box_centre $members] x y
    set net [place_buffer $master clkbuf_${name}_$column $strip_net $x $y]
    foreach sink $members {
      [lindex $sink 2] connect $net
    }
  }
  return [dict size $columns]
}

# CLOCK GATES
# Each gate is moved to the middle of the registers it clocks. Left where the
# placer put it, beside its enable logic, a gate drove its tree's root up to
# 70 um away at up to 222 ps. A middle that falls on a slice is moved to the
# nearest strip or channel, and one in a channel stays there. Moved to a strip
# always, the counters' gates drove their trees' roots in a channel over up to
# 36 um, at up to 130 ps on global routes, and the response FIFO's gates,
# whose registers stand beside a slice's north-east corner, over 20 um at up
# to 74 ps.
set gate_spots [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $points]} continue
  lassign [box_centre $points] x y
  set master [$inst getMaster]
  foreach box $slice_boxes {
    lassign $box west south east north
    if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} continue
    set moves [list \
      [list [expr {$y - $south_edge}] $x [expr {$south_edge - [$master getHeight]}]] \
      [list [expr {$north_edge - $y}] $x [expr {$north_edge + [$master getHeight]}]] \
      [list [expr {$x - $west}] [expr {$west - [$master getWidth]}] $y] \
      [list [expr {$east - $x}] [expr {$east + [$master getWidth]}] $y]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  set x [expr {round($x - [$master getWidth] / 2.0)}]
  set y [expr {round($y - [$master getHeight] / 2.0)}]
  # A gate whose spot is taken is moved along by its own width. The tree
  # builder keys its sinks by pin location and wired only one of two gates on
  # one spot, leaving the other's clock pin unconnected.
  while {[dict exists $gate_spots $x,$y]} {
    incr x [$master getWidth]
  }
  dict set gate_spots $x,$y 1
  $inst setLocation $x $y
}

# CLOCK TRUNKS
# One tree over both strips puts its branch points over the slices, and the
# obstruction handling then pushes them into the channels, from where single
# nets reach 60 to 130 um to the strips. Each strip gets a buffer of its own
# instead, the north one at the end of a trunk up the channel nearest the clock
# port, so that the tree builder builds one tree a strip and balances them.
# A strip is 33 um high and 413 um long, and a tree over it stopped splitting
# at 15 sinks, with leaf nets 100 um long. Its sinks are therefore split into
# columns half a slice wide first (around macros, see above). Sinks in a
# channel hang on a buffer at its foot or its head (see below).
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set port_net [$port getNet]
    set name [$port getName]
    set south {}
    set north {}
    set channel_sinks [dict create]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $south_edge} {
        lappend south [list $x $y $iterm]
      } elseif {$y > $north_edge} {
        lappend north [list $x $y $iterm]
      } else {
        dict lappend channel_sinks [channel_of $x $channels] [list $x $y $iterm]
      }
    }
    if {![llength $south] || ![llength $north] || [dict exists $channel_sinks -1]} {
      utl::info FLW 860 "cts: $name keeps a single tree"
      continue
    }
    foreach sink [concat $south $north {*}[dict values $channel_sinks]] {
      [lindex $sink 2] disconnect
    }

    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set trunk_x 0
    foreach channel $channels {
      set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
      if {$trunk_x == 0 || abs($centre - $port_x) < abs($trunk_x - $port_x)} {
        set trunk_x $centre
      }
    }

    lassign [box_centre $south] x y
    set south_net [place_buffer $trunk_buffer clkbuf_south_$name $port_net $x $y]
    set die [$block getDieArea]
    set south_columns [hang_columns $trunk_buffer south_${name} $south_net $south \
      [strip_boundaries $boundaries [$die yMin] $south_edge]]

    set start [expr {$south_edge - [$trunk_buffer getHeight]}]
    set stages [expr {int(ceil(($north_edge - $start) / double($spacing)))}]
    set net $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set y [expr {$start + $stage * ($north_edge - $start) / $stages}]
      set net [place_buffer $trunk_buffer clkbuf_trunk_${stage}_$name $net $trunk_x $y]
    }
    set north_net [place_buffer $trunk_buffer clkbuf_north_$name $net $trunk_x \
      [expr {$north_edge + [$trunk_buffer getHeight]}]]
    set north_columns [hang_columns $trunk_buffer north_${name} $north_net $north \
      [strip_boundaries $boundaries $north_edge [$die yMax]]]

    # A channel's sinks in its lower half hang on a buffer below the lowest of
    # them, fed from the south strip, and those in its upper half on one above
    # the highest, fed from the north strip. All on one buffer at the foot, the
    # middle channel's tree ran up 170 um, and its registers at the top were
    # clocked 72 ps after the strips' on global routes.
    set middle [expr {($south_edge + $north_edge) / 2}]
    dict for {index sinks} $channel_sinks {
      set lower [lmap sink $sinks {expr {[lindex $sink 1] <= $middle ? $sink : [continue]}}]
      set upper [lmap sink $sinks {expr {[lindex $sink 1] > $middle ? $sink : [continue]}}]
      foreach group [list $lower $upper] suffix {"" n} strip_net [list $south_net $north_net] {
        if {![llength $group]} continue
        lassign [box_centre $group] x y
        set ys [lmap sink $group {lindex $sink 1}]
        set y [expr {$suffix eq "" ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
        set net [place_buffer $trunk_buffer clkbuf_channel_${index}${suffix}_$name $strip_net $x $y]
        foreach sink $group {
          [lindex $sink 2] connect $net
        }
      }
    }
    utl::info FLW 861 [format "cts: %s split into %d south sinks in %d columns, %d north in %d, %d channel sinks, %d trunk stages" \
      $name [llength $south] $south_columns [llength $north] $north_columns \
      [llength [concat {*}[dict values $channel_sinks]]] $stages]
  }
}
