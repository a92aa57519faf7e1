# COLUMN BALANCE
# The tree builder builds one tree below each column buffer of a strip
# (flow/ct_top/clock_trunk.tcl) and does not balance the trees against each
# other, so a path between two columns sees their difference as skew. In make
# signoff of f1a4c71 the top's north strip had 553 ps of mean arrival in one
# column against 595 ps in the next after routing, and the worst setup path
# ran between them. ct_balance_columns puts buffers at the input of each column
# whose flops' mean arrival lies more than half a buffer below the latest
# column's, until it is level, on whatever parasitics are loaded. The channels'
# few sinks are left out of the aim but balanced to it too. It returns the
# number of buffers added; a level without columns gets none. The caller
# estimates the parasitics again. Given an aim, it levels to that one.

# A clock buffer named NAME (its output net named with clknet_ for clkbuf_)
# driven from INPUT and placed at X Y; returns the output net.
proc ct_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc ct_flops_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend pins [$inst getName]/CLK
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[ct_flops_below $output]
      }
    } elseif {[regexp {^ICG} $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[ct_flops_below $output]
      }
    }
  }
  return $pins
}

proc ct_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc ct_balance_columns {stage {aim ""}} {
  set block [ord::get_db_block]
  set columns {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *_balance_* $name]
        || ![regexp {^clkbuf_(south|north)_.+_[0-9]+$|^clkbuf_channel_[0-9]+n?_[^_]+$} $name]} continue
    set pins [ct_flops_below [[$inst findITerm Y] getNet]]
    if {[llength $pins]} {
      lappend columns [list $inst $pins]
    }
  }
  if {![llength $columns]} {
    return 0
  }
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set step 25.0  ;# a BUFx12 on a short net at the slow corner, in ps
  if {$aim eq ""} {
    set aim 0
    foreach column $columns {
      lassign $column inst pins
      if {[string match clkbuf_channel_* [$inst getName]]} continue
      set aim [expr {max($aim, [ct_mean_arrival $pins])}]
    }
  }
  set ::ct_balance_aim $aim
  set added 0
  foreach column $columns {
    lassign $column inst pins
    set before [ct_mean_arrival $pins]
    set count [expr {int(round(($aim - $before) / $step))}]
    if {$count < 1} {
      utl::info FLW 852 [format "cts: at %s, column %s at %.1f ps, aim %.1f ps" $stage [$inst getName] $before $aim]
      continue
    }
    # The buffers go in front of any that an earlier balance put there.
    set input [$inst findITerm A]
    set first $inst
    while {1} {
      set driver NULL
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match [$inst getName]_balance_* [$driver getName]]} break
      set first $driver
      set input [$driver findITerm A]
    }
    set net [$input getNet]
    $input disconnect
    lassign [$first getLocation] x y
    set index 1
    while {[$block findInst [$inst getName]_balance_$index] ne "NULL"} {
      incr index
    }
    for {set stage_buffer 1} {$stage_buffer <= $count} {incr stage_buffer} {
      set net [ct_clock_buffer $master [$inst getName]_balance_$index $net \
        [expr {$x - $stage_buffer * [$master getWidth]}] $y]
      incr index
      incr added
    }
    $input connect $net
    utl::info FLW 853 [format "cts: at %s, column %s from %.1f ps over %d buffers, aim %.1f ps" \
      $stage [$inst getName] $before $count $aim]
  }
  utl::info FLW 854 "cts: at $stage, $added buffers balance [llength $columns] columns"
  return $added
}

