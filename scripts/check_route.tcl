# INPUTS
set stage $::env(STAGE)
set mode $::env(MODE)
set drc_report ""
if {[info exists ::env(DRC_REPORT)]} {
  set drc_report $::env(DRC_REPORT)
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures level stage mode
  if {$failures > 0} {
    puts "check_route $level $stage $mode: $failures checks failed"
    exit 1
  }
  puts "check_route $level $stage $mode: all checks passed"
  exit 0
}

# DESIGN
set database $build_dir/$stage.odb
if {![file readable $database]} {
  verdict design 0 "cannot read $database"
  finish
}
read_timing slow
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS
# A name that matches nothing is reported by the timer as a warning, which the make rule reads
# from this log.
set sdc $project_dir/constraints/$level.$mode.sdc
if {![file readable $sdc]} {
  verdict constraints 0 "cannot read $sdc"
  finish
}
read_sdc $sdc
set_parasitics
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_text -> unconstrained
verdict unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
if {$unconstrained > 0} {
  puts [string trim $setup_text]
}

# The remaining checks do not depend on the mode.
if {$mode ne "func"} {
  finish
}

# MACROS
# Every block instance must be placed and fixed inside the core, and no two may overlap.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
      || !$inside} {
    lappend bad_macros [$inst getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend bad_macros "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
verdict macros [expr {[llength $bad_macros] == 0}] \
  "[llength $macros] macros, illegal: [lrange $bad_macros 0 9]"

# SUPPLIES
# Every power and ground pin of every instance must sit on a supply net that has special wiring.
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
  "$supply_pins supply pins, [llength $unconnected] unconnected [lrange $unconnected 0 9]"

# ROUTES
# Every signal net with two or more pins must carry a routed wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routes [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] nets unrouted [lrange $unrouted 0 9]"

# ROUTER DRC
# The router's own report lists one violation per entry.
if {$drc_report eq "" || ![file readable $drc_report]} {
  verdict drc 0 "no readable report of the router's violations"
} else {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  verdict drc [expr {$violations == 0}] "$violations router violations in [file tail $drc_report]"
}

finish
