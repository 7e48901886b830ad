source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/cts_settings.tcl

# DESIGN
# The database carries its own LEF, but the GDS merge needs the files, so read_lef only
# notes them while the setup's reader runs. The setup's Liberty reader loads one corner
# without naming it, so each pass hands read_liberty the corner it fills.
set lef_files {}
rename read_lef read_lef_file
proc read_lef {file} {
  lappend ::lef_files $file
}
read_physical
rename read_lef {}
rename read_lef_file read_lef

define_corners slow fast
rename read_liberty read_liberty_of_corner
foreach corner {slow fast} {
  proc read_liberty {file} "read_liberty_of_corner -corner $corner \$file"
  read_timing $corner
}
rename read_liberty {}
rename read_liberty_of_corner read_liberty

# The routed database is the router's, or that of the ECO stage where one ran
# (ROUTED_STAGE).
set routed_stage 4_route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
read_db $build_dir/$routed_stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics

# FILL
# Only fillers without metal of their own go in after routing. Decap cells hold M1
# obstructions that the router never saw.
set filler_masters {}
foreach flavor $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# DESIGN RULES
set drc_report $report_dir/5_final_drc.rpt
drt::check_drc -output_file $drc_report
set stream [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $stream]]
close $stream

# Extraction drops the router's patches, so the stage is saved first.
write_stage 5_final

# PARASITICS
# One set of extraction rules serves both corners, and each corner reads it on its own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_final.spef
}

# The reports time the ports from the register that the final wires put nearest the mean
# clock arrival, as sign-off does.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPORTS
set summary $report_dir/5_final_summary.rpt
set stream [open $summary w]
puts $stream "router violations: $drc_count"
foreach corner {slow fast} {
  puts $stream [format "%-5s setup WNS %8.2f ps  hold WNS %8.2f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}
puts $stream [format "SLVT cells: %d of %d (%.1f%%)" $fast_cells $cells [expr {100.0 * $fast_cells / $cells}]]

# Late arrivals alone, so that the spread holds no derate.
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $stream [format "%-10s %6d registers, late arrival at the slow corner %.1f to %.1f ps, mean %.1f ps" \
      [get_name $clock] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
}
close $stream
report_tns >> $summary
report_design_area >> $summary

set timing_report $report_dir/5_final_timing.rpt
file delete $timing_report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded >> $timing_report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_final_limits.rpt

set clock_report $report_dir/5_final_clocks.rpt
file delete $clock_report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}
report_cell_usage -verbose > $report_dir/5_final_cells.rpt
if {$level eq "pdu"} {
  source $flow_dir/trunk/measure.tcl
  report_trunk $report_dir/5_final_trunk.rpt
}
report_wire_length -summary > $report_dir/5_final_wires.rpt

# GDS MERGE
# The cells' drawn layouts replace their LEF views by the FOREIGN names. The SRAMs have no
# drawn layout, and keep their LEF outline and pins.
set gds_files {}
foreach flavor $vt_flavors {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
if {$level eq "pdu"} {
  lappend gds_files [file dirname $slice_views]/5_final.gds
}
set merge_script {
import fnmatch
import sys
import klayout.db as db

def_file, gds_file, tech_file, lef_list, gds_list, allowed_empty = sys.argv[1:7]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_list.split()
options.lefdef_config.macro_resolution_mode = 0
libraries = []
for name in gds_list.split():
    library = db.Layout()
    library.read(name)
    libraries.append(library)
options.lefdef_config.macro_layouts = libraries

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not fnmatch.fnmatch(layout.cell(index).name, allowed_empty)]
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(set(empty))[:20]))
layout.write(gds_file)
}
puts "gds: [exec -ignorestderr python3 - $build_dir/5_final.def $build_dir/5_final.gds \
  $platform_dir/KLayout/asap7.lyt [join $lef_files] [join $gds_files] fakeram* << $merge_script]"
