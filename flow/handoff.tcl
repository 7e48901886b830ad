source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set stage $::env(HANDOFF_STAGE)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $handoff_dir

switch $view {
  netlist {
    # NETLIST
    # Fillers and taps have no timing view, and a timer that links the netlist stops at them.
    read_db $build_dir/$stage.odb
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $handoff_dir/$level.v
  }

  sdc {
    # CORNERS
    # Both corners are loaded, as in the finish stage, so that the reference register of each
    # port budget is the one that the final reports time from.
    define_corners slow fast
    foreach corner {slow fast} {
      read_timing $corner $corner
    }

    # DESIGN
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    set_parasitics
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/$stage.spef
    }

    # CONSTRAINTS
    # The committed files pick each reference register through the sign-off command's SDC script, once the
    # wires are read. The written file names that register and needs no such script.
    set mode $::env(MODE)
    read_sdc $project_dir/constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    set written_sdc $handoff_dir/$level.$mode.sdc
    write_sdc $written_sdc

    # The writer names the slow library in every driving cell, and a session that loads another
    # corner stops at that name. The name is dropped, so that each corner finds its own cell.
    set stream [open $written_sdc]
    set text [read $stream]
    close $stream
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set stream [open $written_sdc w]
    puts -nonewline $stream $text
    close $stream
  }

  check {
    # MODEL
    set liberty [file normalize $::env(LIBERTY)]
    read_liberty $liberty
    set cells [get_lib_cells */$level]
    if {[llength $cells] != 1} {
      error "check: $liberty holds [llength $cells] cells named $level"
    }
    set model_ports {}
    foreach pin [get_lib_pins -of_objects $cells] {
      dict set model_ports [get_name $pin] [get_property $pin direction]
    }

    # NETLIST PORTS
    # Declarations are read bit by bit from the module header down to the first wire.
    set netlist_ports {}
    set netlist [file normalize $::env(NETLIST)]
    set stream [open $netlist]
    set inside 0
    while {[gets $stream line] >= 0} {
      if {!$inside} {
        set inside [regexp "^module $level\\M" $line]
        continue
      }
      if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
      }
      if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$} $line -> direction msb lsb name]} {
        continue
      }
      set direction [dict get {input input output output inout bidirect} $direction]
      if {$msb eq ""} {
        dict set netlist_ports $name $direction
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
    close $stream
    if {![dict size $netlist_ports]} {
      error "check: no port of module $level in $netlist"
    }

    # COMPARISON
    set faults {}
    dict for {name direction} $netlist_ports {
      if {![dict exists $model_ports $name]} {
        lappend faults "$name ($direction) is missing from the model"
      } elseif {[dict get $model_ports $name] ne $direction} {
        lappend faults "$name is $direction in the netlist and [dict get $model_ports $name] in the model"
      }
    }
    dict for {name direction} $model_ports {
      if {![dict exists $netlist_ports $name]} {
        lappend faults "$name ($direction) is missing from the netlist"
      }
    }
    if {[llength $faults]} {
      puts [join [lrange $faults 0 19] \n]
      error "check: [llength $faults] port faults between [file tail $liberty] and [file tail $netlist]"
    }
    puts "check: [dict size $model_ports] ports of [file tail $liberty] match [file tail $netlist]"
  }

  default {
    error "handoff: unknown view $view"
  }
}
