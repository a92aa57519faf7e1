source [file join [file dirname [info script]] checks.tcl]

check_run "ECO LIMITS" {
  set hold_limit [check_env CHECK_HOLD_UNCERTAINTY_PS]
  set slew_limit [check_env CHECK_MAX_TRANSITION_PS]
  set sdc [check_file CHECK_SDC]

  # DESIGN
  foreach library [check_env CHECK_LIBS] {
    read_liberty $library
  }
  read_verilog [check_file CHECK_NETLIST]
  link_design [check_env CHECK_DESIGN]

  # CONSTRAINTS
  # The SDC's hold uncertainties and design transition limits are caught on
  # their way into the timer, the last one set standing.
  rename ::set_clock_uncertainty ::sdc_set_clock_uncertainty
  proc ::set_clock_uncertainty {args} {
    if {"-hold" in $args || "-setup" ni $args} {
      set value [lindex $args end-1]
      foreach clock [lindex $args end] {
        foreach name [lmap object [get_clocks $clock] {get_name $object}] {
          dict set ::hold $::mode $name $value
        }
      }
    }
    ::sdc_set_clock_uncertainty {*}$args
  }
  rename ::set_max_transition ::sdc_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" ni $args && "-data_path" ni $args && [lindex $args end] eq [current_design]} {
      dict set ::transition $::mode [lindex $args end-1]
    }
    ::sdc_set_max_transition {*}$args
  }

  set ::hold {}
  set ::transition {}
  set ::clock_tree_built 1
  foreach ::mode {func shift} {
    set ::SIGNOFF_MODE $::mode
    read_sdc $sdc
    if {![dict exists $::transition $::mode]} {
      check_fail "$::mode: the SDC sets no transition limit on the design"
    } elseif {[dict get $::transition $::mode] > $slew_limit} {
      check_fail [format "%s: transition limit %.1f ps, more than %.1f ps" $::mode [dict get $::transition $::mode] $slew_limit]
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $::hold $::mode $name]} {
        check_fail "$::mode: clock $name has no hold uncertainty"
      } elseif {[dict get $::hold $::mode $name] < $hold_limit} {
        check_fail [format "%s: hold uncertainty of %s %.1f ps, less than %.1f ps" $::mode $name \
          [dict get $::hold $::mode $name] $hold_limit]
      }
    }
    check_note "$::mode: transition limit [dict get $::transition $::mode] ps, hold uncertainty\
      [join [lmap {name value} [dict get $::hold $::mode] {format {%s %s ps} $name $value}] {, }]"
  }
}
