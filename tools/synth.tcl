# INPUTS
set level $::env(LEVEL)
set top $::env(TOP)
set out_dir [file normalize $::env(OUT_DIR)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set rtl_files {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend rtl_files [string trim $line]
  }
}
close $list_file

# LIBERTY
# Every flavor at the slow corner; the first file sets the units (ps, fF), so macros come last.
foreach vt $::env(VT_LIST) {
  foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt]
  }
}
foreach macro_lib $::env(MACRO_LIBS) {
  read_liberty $macro_lib
}

# Flops without a scan twin of the same output, latches and the scan flops themselves stay out,
# so that the layout can swap every flop for its scan twin.
set_dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* *DFFASRHQNx1_ASAP7* *SDFH*_ASAP7* *SDFL*_ASAP7*
              *DHLx*_ASAP7* *DLLx*_ASAP7*}

# SETTINGS
# Registers keep their names and stay even where equal or constant, because the register-by-register
# comparison with the RTL at sign-off cannot follow joined registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(CLOCK_GATE) -min_bits 4 -max_bits 16

# The layout holds each unit of the top in a region found by the names of its cells. The units
# keep their borders, and the flat netlist puts the unit's path in front of every made-up name
# (u_events._123_), so that its gates follow its flops into the region. The clocking unit stays
# flat, because the constraints name a pin inside it by its flat name.
if {$level eq "pdu"} {
  set_keep_hierarchy {pdu_resets pdu_tag_unit pdu_tag_table pdu_event_queue pdu_register_file \
    pdu_pl_relay pdu_ev_port pdu_pair_stage pdu_tag_answer}
}

# DESIGN
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top -include [file dirname [lindex $rtl_files 0]] {*}$rtl_files
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# Regional clock gates and root clock muxes are kit cells placed in the RTL; the clock tree and the
# constraints find them by name, so they keep their names and their shape.
set placed_clock_cells [get_cells -quiet -hierarchical {*u_icg *u_select *u_invert}]
if {[llength $placed_clock_cells]} {
  set_dont_touch $placed_clock_cells
}

# SYNTHESIS
# Port budgets count from the mean clock arrival at the registers, as sign-off times them, so the
# estimate puts no clock tree between the clock port and the registers.
set_layout_estimate -figures {latency 0}
synthesize -effort high -tradeoff 8 -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

# The same netlist with the top's units kept as modules, for their equivalence jobs
write_netlist $out_dir/units.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints

set total 0
set macros 0
set area 0.0
set flops 0
set gates 0
array set by_flavor {R 0 L 0 SL 0 SRAM 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavor]} {
    incr macros
    continue
  }
  incr total
  incr by_flavor($flavor)
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[regexp {^ICG} $master]} {
    incr gates
  }
}

set counts [open $out_dir/counts.txt w]
puts $counts "level $level"
puts $counts "cells $total"
puts $counts "macros $macros"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
foreach flavor {R L SL SRAM} {
  puts $counts [format "flavor_%s %d %.1f%%" $flavor $by_flavor($flavor) [expr {100.0 * $by_flavor($flavor) / max($total, 1)}]]
}
puts $counts [format "cell_area_um2 %.1f" $area]
puts $counts [format "unrepaired_slack_ps %.1f" [worst_slack -max]]
close $counts
