source [file join [file dirname [info script]] load_design.tcl]

set level [need_env CHECK_LEVEL]
set corner [need_env CHECK_CORNER]
set sdc_file [need_file [need_env CHECK_SDC] "constraints"]
set spef_file ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}

# CLOCK PATH LIMITS
# Calls of set_max_transition with -clock_path are noted as the SDC runs, then passed on unchanged.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value ""
    set clocks {}
    foreach word $args {
      if {[string is double -strict $word] && $value eq ""} {
        set value $word
      } elseif {![string match -* $word]} {
        foreach clock $word {
          lappend clocks [get_property $clock name]
        }
      }
    }
    lappend ::clock_path_limits [list $value $clocks]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# LOAD
if {[catch {
  load_layout $level [need_env CHECK_DEF] $corner
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics $spef_file]
} error]} {
  check_abort $error
}
check_item "$corner corner, $parasitics, [file tail $sdc_file]"

if {[llength $clock_path_limits] == 0} {
  check_item "[file tail $sdc_file] sets no set_max_transition -clock_path: no clock slew limit to judge against" 0
}
set limit_of [dict create]
foreach entry $clock_path_limits {
  lassign $entry value clocks
  foreach clock $clocks {
    if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
      dict set limit_of $clock $value
    }
  }
  check_item "limit: set_max_transition $value -clock_path on [join $clocks {, }]"
}

# CLOCK NETWORK PINS
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
  check_abort "no clock nets found"
}
set worst [dict create]
set over [dict create]
set counted [dict create]
foreach net $clock_nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock [get_property $pin clocks] {
      set name [get_property $clock name]
      dict incr counted $name
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
      }
      if {[dict exists $limit_of $name] && $slew > [dict get $limit_of $name]} {
        dict incr over $name
      }
    }
  }
}

foreach name [lsort [dict keys $counted]] {
  lassign [dict get $worst $name] slew pin
  set text [format "clock %s: %d pins, worst slew %.1f ps at %s" $name [dict get $counted $name] $slew $pin]
  if {[dict exists $limit_of $name]} {
    set count [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
    check_item "$text, limit [dict get $limit_of $name], $count over" [expr {$count == 0}]
  } else {
    check_item "$text, no clock-path limit for this clock" 0
  }
}

check_finish
