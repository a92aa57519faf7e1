# Runs in the ORFS environment (make run). Fails on an unconstrained endpoint,
# an SDC object that matches nothing, an illegal macro or an unconnected supply.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
set odb [dict get {floorplan 2_floorplan.odb gpl 3_3_place_gp.odb place 3_place.odb} $stage]
read_db $::env(RESULTS_DIR)/$odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A bad case of the self-test may edit the database or replace the SDC.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc_file $::env(CHECK_SDC)
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CHECK FAIL: $message"
}

# CONSTRAINTS
# Every object query of the SDC must find something.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  fail "SDC query matches nothing: $query"
}
if {[llength [all_clocks]] == 0} {
  fail "SDC defines no clock"
}

if {$stage ne "floorplan"} {
  estimate_parasitics -placement
}
# Endpoints named in UNCONSTRAINED_WAIVER are let through, and every pattern
# there must still match one, so that a stale waiver fails too.
set waivers [expr {[info exists ::env(UNCONSTRAINED_WAIVER)] ? $::env(UNCONSTRAINED_WAIVER) : ""}]
set waived [dict create]
puts "check_setup:"
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $problem 0]
  set objects [lrange $problem 1 end]
  if {[string match "*unconstrained endpoint*" $message]} {
    set objects [lmap object $objects {
      set matched 0
      foreach pattern $waivers {
        if {[string match $pattern $object]} {
          dict set waived $pattern 1
          set matched 1
        }
      }
      if {$matched} continue
      set object
    }]
    if {![llength $objects]} {
      puts "  waived: $message"
      continue
    }
  }
  puts "  $message"
  foreach object [lrange $objects 0 19] {
    puts "    $object"
  }
  fail "check_setup: $message"
}
foreach pattern $waivers {
  if {![dict exists $waived $pattern]} {
    fail "UNCONSTRAINED_WAIVER pattern $pattern matches no unconstrained endpoint"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set box_other [$other getBBox]
    if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax]
        && [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# CELL PLACEMENT
if {$stage eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating} {
  fail "$floating supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set grid_args [expr {$stage eq "place" ? "" : "-floorplanning"}]
  if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
    fail "power grid of [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] problems at $stage"
  exit 1
}
puts "CHECK PASSED: $stage"
