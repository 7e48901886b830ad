# CLOCKS
# In test mode the root muxes hand scan_clk to every register, behind the divider too.
set scan_period 5000 ;# ps, the unit of the kit's Liberty

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# TEST PINS
# Shift timing holds the test mode and the scan enable high, as the tester does while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs] ;# fF

# PORT BUDGETS
# The tester takes 40% of the scan period on every port. The functional clock pins are blocked at the
# root muxes and need no delay.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.40 * $scan_period}]

set clock_pins [get_ports {scan_clk core_clk rx_clk*}]
set reset_pins [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
set timed_inputs [all_inputs]
foreach port [concat $clock_pins $reset_pins [get_ports {test_mode scan_en}]] {
  set timed_inputs [delete_from_list $timed_inputs $port]
}
set_input_delay {*}$scan_outside -max $scan_budget $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max $scan_budget [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# RESET PINS
# The reset pins are asynchronous in every mode, so they keep the functional bound and have no hold check.
# The input delay gives the bound a start, since the timer leaves a path from a port without one untimed.
set_input_delay 0 -clock scan_clk $reset_pins
set_max_delay 709 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# POINTER SYNCHRONIZERS
# While the chains shift, scan_en is held high and every scan flop takes its scan input, so the
# first stages of the write pointer synchronizers never sample their D pins in this mode. Those
# pins carry the slices' Gray pointers, which the functional mode bounds to one core period.
# Hold cells for a check here had cost that bound about 65 ps, so the D pins have no hold check
# in this mode. The scan enable of each of these flops is driven from scan_en through buffers
# alone, which make check-scan-enable traces on the final netlist, and their scan inputs keep
# their checks.
set_false_path -hold -to [get_pins -hierarchical {*u_wptr_sync*stage1*/D}]
