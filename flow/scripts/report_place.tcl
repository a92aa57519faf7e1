# Runs in the ORFS environment (make run) on the placed level, with the
# committed SDC, and writes the figures of the run record.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set summary [file join [file dirname $::env(REPORT_PNG)] summary.txt]
set out [open $summary w]
proc figure {name value} {
  puts $::out "$name $value"
  puts "figure $name $value"
}

# TIMING
figure setup_wns_ps [format %.1f [sta::worst_slack -max -scene slow]]
figure setup_tns_ps [format %.1f [sta::total_negative_slack -max -scene slow]]
figure hold_wns_ps [format %.1f [sta::worst_slack -min -scene fast]]
figure setup_violations [sta::endpoint_violation_count max]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 macros 0 slvt 0 lvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  } elseif {[string match *_L $name]} {
    dict incr counts lvt
  }
}
dict for {name value} $counts {
  figure $name $value
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
figure cell_area_um2 [format %.0f $cell_area]
figure core_area_um2 [format %.0f $core_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

# PLACEMENT
set log [file join $::env(LOG_DIR) 3_3_place_gp.log]
set overflow ""
set handle [open $log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {overflow: ([0-9.]+)} $line -> value]} {
    set overflow $value
  }
}
close $handle
if {$overflow eq ""} {
  error "no placement overflow in $log"
}
figure placement_overflow $overflow
figure placement_legal [expr {[catch {check_placement}] ? "no" : "yes"}]
close $out

# PICTURE
set display {}
foreach control {Nets/Power Nets/Ground Nets/Signal Tracks/Pref {Tracks/Non Pref}} {
  lappend display -display_option [list $control false]
}
save_image -resolution [expr {min(0.2, [$core dx] / double($dbu) / 400)}] {*}$display $::env(REPORT_PNG)
