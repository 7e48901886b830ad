# CLOCKS
# The top drives scan_clk into both clock ports while the chains shift.
set scan_period 5000 ;# ps, the unit of the kit's Liberty

create_clock -name scan_clk -period $scan_period [get_ports {core_clk rx_clk}]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST PINS
# Shift timing holds the test mode and the scan enable high, as the tester does while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs] ;# fF

# PORT BUDGETS
# The tester and the top take 40% of the scan period on every port but the clocks and the raw reset.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.40 * $scan_period}]

set timed_inputs [all_inputs]
foreach port [get_ports {core_clk rx_clk rx_rst_n test_mode scan_en}] {
  set timed_inputs [delete_from_list $timed_inputs $port]
}
set_input_delay {*}$scan_outside -max $scan_budget $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max $scan_budget [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# RESET PIN
# The raw rx reset pin is asynchronous in every mode, so it keeps the functional bound and has no
# hold check. The input delay gives the bound a start, since the timer leaves a path from a port
# without one untimed.
set_input_delay 0 -clock scan_clk [get_ports rx_rst_n]
set_max_delay 354.5 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
