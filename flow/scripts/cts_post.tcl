set block [ord::get_db_block]

# The port at the root of a clock net, traced back through buffers and
# inverters, and through clock gates too with gates set. Without gates, a gate
# or other cell on the way gives its master's name after a "!".
proc clock_root {net {gates 0}} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$gates && [regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "!$master"
    }
  }
  return ""
}

proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

proc pin_slew {name} {
  get_property [get_pins $name] slew_max
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK PORT BUFFERS
# The tree builder hangs its roots straight on the clock port, so the port's
# driving cell drove the wires to the middle of the sinks (100 um in the slice,
# 135 um at the top). A buffer beside each clock port takes that load.
set port_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set port_net [$port getNet]
    set root_net [odb::dbNet_create $block clknet_port_[$port getName]]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $root_net
    }
    set buffer [odb::dbInst_create $block $port_buffer clkbuf_port_[$port getName]]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $root_net
    lassign [centre [$port getBBox]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, a sibling of the leaf
# buffer of its own clock that has a pin nearest to that clock pin. A leaf is a
# net that drives flops and no further branch, with no clock gate between it and
# the root. Hung on the leaf itself, the pin was up to 62 um away and its slew
# up to 172 ps at the slow corner.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_gap [expr {2 * [$block getDbUnitsPerMicron]}]
foreach entry $::sram_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set best NULL
  set best_distance 0
  set roots [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set flops 0
    set branches 0
    set nearest -1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        incr flops
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        incr branches
      }
      lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {!$flops || $branches} continue
    set net_root [clock_root $net]
    dict incr roots $net_root
    if {$net_root ne $root} continue
    if {$best eq "NULL" || $nearest < $best_distance} {
      set best $net
      set best_distance $nearest
    }
  }
  if {$best eq "NULL"} {
    write_db $::env(RESULTS_DIR)/4_1_sram_clock_error.odb
    utl::error FLW 842 "cts: no ungated leaf of $root for $name; the flops' clock nets trace to $roots"
  }
  set parent $best
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set sram_box [$inst getBBox]
  if {$x <= ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set buffer_x [expr {[$sram_box xMin] - $sram_gap - [$sram_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + $sram_gap}]
  }
  $buffer setLocation $buffer_x [expr {$y - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 843 [format "cts: %s clock on a buffer from %s, whose leaf %s has a pin %.1f um away" \
    $name [$parent getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# TIMING REPAIR
# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that it is built.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK WIRES
# The resizer's own length (178 um) follows the 160 ps data limit, not the
# 60 ps clock-path limit, so a level can set a shorter one. The wires are split
# before the blocks are fed, so that the feeds are timed on the finished tree.
if {[info exists ::env(CTS_MAX_WIRE_LENGTH)]} {
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
} else {
  repair_clock_nets
}
estimate_parasitics -placement

# COLUMN BALANCE
# The columns of the strips are levelled here, on placement parasitics. On the
# global routes of the first trial they had drifted apart again by up to 40 ps;
# levelled there too, with the buffers routed incrementally ahead of the
# stage's timing repair, the repair stopped on EST-0104 (inconsistent
# parasitics state), so the balance is made at this stage only.
source $::env(FLOW_DIR)/scripts/column_balance.tcl
ct_balance_columns "the tree stage"
estimate_parasitics -placement

# LATE REGISTERS
# Registers named by CTS_LATE_REGISTERS get CTS_LATE_BUFFERS buffers in front
# of their clock pins, on each leaf net they hang on: useful skew for capture
# registers whose own outgoing paths have the slack to give. Placed beside the
# leaf's registers, at their middle.
if {[info exists ::env(CTS_LATE_REGISTERS)] && [llength $::env(CTS_LATE_REGISTERS)]} {
  set late_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set late_pins [dict create]
  foreach cell [get_cells $::env(CTS_LATE_REGISTERS)] {
    set inst [sta::sta_to_db_inst $cell]
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      utl::error FLW 856 "cts: [$inst getName] has no clock pin on a net"
    }
    dict lappend late_pins [[$pin getNet] getName] $pin
  }
  set late_index 0
  dict for {net_name pins} $late_pins {
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [centre [[$pin getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
      $pin disconnect
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    for {set stage 1} {$stage <= $::env(CTS_LATE_BUFFERS)} {incr stage} {
      set net [ct_clock_buffer $late_master clkbuf_late_${late_index}_$stage $net \
        [expr {$x - $stage * [$late_master getWidth]}] $y]
    }
    foreach pin $pins {
      $pin connect $net
    }
    utl::info FLW 857 "cts: [llength $pins] registers on $net_name clocked later over $::env(CTS_LATE_BUFFERS) buffers"
    incr late_index
  }
  estimate_parasitics -placement
}

# HARDENED BLOCK CLOCKS
# Each block gets a buffer beside its clock pin, fed from the ungated net of its
# clock that brings the block's own flops, with the insertion delay from its
# slow view, level with the top's flops of that clock.
proc insertion_delay {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set start [string first max_clock_tree_path $text $start]
    if {$start < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $text $start end] -> value]} {
      utl::error FLW 846 "cts: no max_clock_tree_path for $master/$pin in $file"
    }
    return $value
  }
  utl::error FLW 847 "cts: no slow view of $master among SLOW_LIB_FILES"
}

proc crosses_block {x0 y0 x1 y1 boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / (2.0 * $dbu)))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    foreach box $boxes {
      lassign $box west south east north
      if {$x > $west && $x < $east && $y > $south && $y < $north} {
        return 1
      }
    }
  }
  return 0
}

# A feed is a buffer beside the pin, and on a long run a chain of repeaters in
# a straight line from the tapped driver, so that no feed wire is longer than
# CTS_FEED_SPAN. The first repeater stands at the driver, because a feed wire
# hung on a net high in the tree moved the top's mean arrival by 6 ps. Returns
# the instances and nets made.
proc build_feed {tap name x y buffer_x buffer_y stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set made {}
  set net $tap
  for {set stage 1} {$stage <= $stages + 1} {incr stage} {
    if {$stage <= $stages} {
      set fraction [expr {($stage - 1) / double($stages)}]
      set place_x [expr {round($x + ($buffer_x - $x) * $fraction - [$master getWidth] / 2.0)}]
      set place_y [expr {round($y + ($buffer_y - $y) * $fraction - [$master getHeight] / 2.0)}]
      set cell ${name}_$stage
    } else {
      set place_x [expr {round($buffer_x - [$master getWidth] / 2.0)}]
      set place_y [expr {round($buffer_y - [$master getHeight] / 2.0)}]
      set cell $name
    }
    set buffer [odb::dbInst_create $block $master clkbuf_$cell]
    set output [odb::dbNet_create $block clknet_$cell]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    lappend made $buffer $output
    set net $output
  }
  return $made
}

proc remove_feed {made} {
  foreach {buffer net} $made {
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# The ungated buffered nets of a root whose driver reaches the feed buffer
# without crossing a block, as {net x y arrival repeaters}. Each net is offered
# with one repeater more too, to fill the gaps between the tree's levels.
proc feed_candidates {root buffer_x buffer_y span boxes} {
  set block [ord::get_db_block]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    if {[regexp {^clknet_(block|sram)_} [$net getName]]} continue
    if {[clock_root $net] ne $root} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
      lassign [centre [$driver getBBox]] x y
      if {[crosses_block $x $y $buffer_x $buffer_y $boxes]} continue
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      set repeaters [expr {$distance < $span / 2 ? 0 : int(ceil($distance / double($span)))}]
      set arrival [pin_arrival [$driver getName]/Y]
      lappend candidates [list $net $x $y $arrival $repeaters] [list $net $x $y $arrival [expr {$repeaters + 1}]]
    }
  }
  return $candidates
}

set dbu [$block getDbUnitsPerMicron]
set feed_span [expr {([info exists ::env(CTS_FEED_SPAN)] ? $::env(CTS_FEED_SPAN) : 40) * $dbu}]
set feed_slew 50  ;# room under the 60 ps limit for routed wires
set feed_trials 6
set block_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set feeds {}
foreach entry $::block_clocks {
  lassign $entry name pin_name root
  set inst [$block findInst $name]
  set pin [$inst findITerm $pin_name]
  lassign [centre [$pin getBBox]] x y

  set flop_pins {}
  foreach flop [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_root $clock_net 1] ne $root} continue
    lappend flop_pins [$flop getName]/CLK
  }
  set insertion [insertion_delay [[$inst getMaster] getName] $pin_name]
  set target [expr {[mean_arrival $flop_pins] - $insertion}]

  # Buffer beside the pin, outside the block's nearest edge.
  set box [$inst getBBox]
  set half_width [expr {[$sram_buffer getWidth] / 2}]
  set half_height [expr {[$sram_buffer getHeight] / 2}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $sram_gap - $half_height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $sram_gap + $half_height}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $sram_gap - $half_width}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $sram_gap + $half_width}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] -> buffer_x buffer_y

  # Taps are ranked by an estimate of the arrival they give, a repeater taken
  # as 32 ps and the buffer at the pin as 40 ps, and the best few are built and
  # timed in turn. The estimate is corrected by the mean error of the trials so
  # far. A tap high in the tree moves the top's flops too, so every trial is
  # scored against the target taken again from their mean. The feed nearest
  # its target with every input under the slew limit is kept.
  set candidates [feed_candidates $root $buffer_x $buffer_y $feed_span $block_boxes]
  set index [llength [$block getInsts]]
  set feed_name block_$index
  set best {}
  set best_score 0
  set correction 0.0
  for {set trial 1} {$trial <= $feed_trials && [llength $candidates]} {incr trial} {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      lassign $candidate tap tap_x tap_y tap_arrival repeaters
      list [expr {abs($tap_arrival + 32 * $repeaters + 40 + $correction - $target)}] $candidate
    }]]
    set candidate [lindex $ranked 0 1]
    set candidates [lmap entry [lrange $ranked 1 end] {lindex $entry 1}]
    lassign $candidate tap tap_x tap_y tap_arrival repeaters
    set made [build_feed $tap $feed_name $tap_x $tap_y $buffer_x $buffer_y $repeaters]
    $pin connect [lindex $made end]
    estimate_parasitics -placement
    set arrival [pin_arrival $name/$pin_name]
    set slew [pin_slew $name/$pin_name]
    foreach {buffer net} $made {
      set slew [expr {max($slew, [pin_slew [$buffer getName]/A])}]
    }
    set aim [expr {[mean_arrival $flop_pins] - $insertion}]
    set error [expr {$arrival - $aim}]
    set score [expr {abs($error) + ($slew > $feed_slew ? 1000 : 0)}]
    set correction [expr {$correction + ($arrival - ($tap_arrival + 32 * $repeaters + 40) - $correction) / $trial}]
    utl::info FLW 849 [format "cts: %s/%s tried from %s (%.1f ps) over %d repeaters: %.1f ps for %.1f ps, slew %.1f ps" \
      $name $pin_name [$tap getName] $tap_arrival $repeaters $arrival $aim $slew]
    if {![llength $best] || $score < $best_score} {
      set best [list $tap $tap_x $tap_y $repeaters $aim]
      set best_score $score
    }
    $pin disconnect
    remove_feed $made
  }
  if {![llength $best]} {
    utl::error FLW 848 "cts: no ungated buffered net of $root reaches $name/$pin_name"
  }
  lassign $best tap tap_x tap_y repeaters target
  set made [build_feed $tap $feed_name $tap_x $tap_y $buffer_x $buffer_y $repeaters]
  $pin connect [lindex $made end]
  lappend feeds [list $name $pin_name $flop_pins $insertion]
  utl::info FLW 845 [format "cts: %s/%s: insertion %.1f ps, pin aimed at %.1f ps, fed from %s over %d repeaters" \
    $name $pin_name $insertion $target [$tap getName] $repeaters]
}

estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed name pin_name flop_pins insertion
  set target [expr {[mean_arrival $flop_pins] - $insertion}]
  utl::info FLW 850 [format "cts: %s/%s clock at %.1f ps, aimed at %.1f ps" $name $pin_name \
    [pin_arrival $name/$pin_name] $target]
}

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
