source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/sram_column.tcl

# DESIGN
read_physical
read_timing slow
read_verilog $netlist
link_design $level
read_sdc $sdc_file

# OUTLINE AND MACROS
source $flow_dir/$level/floorplan.tcl
source $flow_dir/tracks.tcl
if {[file exists $flow_dir/$level/macros.tcl]} {
  source $flow_dir/$level/macros.tcl
}

# PINS
source $flow_dir/$level/pins.tcl

# TAPS
# Every row ends in a tap, and taps 25 um apart in alternate rows keep each well within
# reach of one. Rows stop a halo short of every macro, which keeps cells out of it.
set halo 0
if {[info exists macro_halo]} {
  set halo $macro_halo
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source $flow_dir/$level/grid.tcl

# SCAN SWAP
swap_scan_flops scan_en $report_dir/1_scan_swap.rpt
global_connect

# REPORTS
report_design_area > $report_dir/1_floorplan_area.rpt
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_stage 1_floorplan
