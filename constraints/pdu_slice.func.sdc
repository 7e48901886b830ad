# CLOCKS
set core_period 709 ;# ps, the unit of the kit's Liberty
set rx_period 2560

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
proc setup_uncertainty {period} {
  return [expr {ceil(0.03 * $period * 10) / 10.0}]
}

set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -setup [setup_uncertainty $rx_period] [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST PINS
# Functional timing holds the scan enable and the test mode low, as the chip does outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs] ;# fF

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers. The budgets are the share of the period
# left outside the slice:
#  rx_, pl_     the top's port budget (1150 ps on rx, 355 ps on pl) plus 40 ps for the top's port
#               buffer and the short wire to the slice edge; rx inputs may also come 80 ps before
#               the slice's mean rx_clk arrival, since the top's rx data reach the pins about
#               with the clock, and the hold cells then stand in the slice, not in the port strip
#  ctx_, pool_  outputs 40% of the period (SRAM setup of 55 ps at 10% derate and the wire to the
#               column fit well inside), with the SRAM hold of 55 ps kept at the slice edge;
#               rdata is the SRAM read of 240 ps (218 ps at 10% derate) plus 40 ps of wire, less
#               the 60 ps by which the top's tree clocks the slice's SRAMs ahead of its flops
#  tag_         requests 60% of the period for the wire to the center column, the arbiter and
#               the table address; responses 470 ps for the table read, the owner check and the
#               wire back across half the die, into a register at the edge
#  others       40% of the period for registers of the top and the wire between
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]

set rx_budget [expr {1150 + 40}]
set rx_early 80
set pl_budget [expr {355 + 40}]
set share_budget [expr {0.40 * $core_period}]
set sram_lead 60
set sram_read_budget [expr {1.10 * 218 + 40 - $sram_lead}]
set sram_hold [expr {1.10 * 50}]
set tag_request_budget [expr {0.60 * $core_period}]
set tag_response_budget 470

# RX INTERFACE
set rx_inputs [get_ports {rx_valid rx_data* rx_first rx_last rx_bytes* rx_conn* rx_seq*}]
set rx_outputs [get_ports {rx_ready rx_refuse_*}]
set_input_delay {*}$rx_outside -max $rx_budget $rx_inputs
set_input_delay {*}$rx_outside -min [expr {-$rx_early}] $rx_inputs
set_output_delay {*}$rx_outside -max $rx_budget $rx_outputs
set_output_delay {*}$rx_outside -min 0 $rx_outputs

# PLACEMENT INTERFACE
set pl_outputs [get_ports {pl_valid pl_addr* pl_data* pl_be*}]
set_input_delay {*}$core_outside -max $pl_budget [get_ports pl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pl_ready]
set_output_delay {*}$core_outside -max $pl_budget $pl_outputs
set_output_delay {*}$core_outside -min 0 $pl_outputs

# CONTEXT AND POOL SRAMS
set sram_outputs [get_ports {ctx_ce ctx_we ctx_addr* ctx_wdata* pool_ce pool_we pool_addr* pool_wdata*}]
set sram_inputs [get_ports {ctx_rdata* pool_rdata*}]
set_output_delay {*}$core_outside -max $share_budget $sram_outputs
set_output_delay {*}$core_outside -min [expr {-$sram_hold}] $sram_outputs
set_input_delay {*}$core_outside -max $sram_read_budget $sram_inputs
set_input_delay {*}$core_outside -min 0 $sram_inputs

# TAG UNIT
set tag_requests [get_ports {tag_req tag_req_tag* tag_req_conn*}]
set tag_responses [get_ports {tag_resp tag_resp_hit tag_resp_addr* tag_resp_len*}]
set_output_delay {*}$core_outside -max $tag_request_budget $tag_requests
set_output_delay {*}$core_outside -min 0 $tag_requests
set_input_delay {*}$core_outside -max $tag_response_budget $tag_responses
set_input_delay {*}$core_outside -min 0 $tag_responses
set_input_delay {*}$core_outside -max $share_budget [get_ports {tag_fence_req tag_fence_tag*}]
set_input_delay {*}$core_outside -min 0 [get_ports {tag_fence_req tag_fence_tag*}]
set_output_delay {*}$core_outside -max $share_budget [get_ports tag_fence_ack]
set_output_delay {*}$core_outside -min 0 [get_ports tag_fence_ack]

# EVENTS
set_output_delay {*}$core_outside -max $share_budget [get_ports {ev_valid ev_data* ev_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {ev_valid ev_data* ev_last}]
set_input_delay {*}$core_outside -max $share_budget [get_ports ev_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ev_ready]

# HOST REGISTERS
# The request comes from a cfg_clk register of the top, and cfg_clk edges fall on core_clk edges.
set host_inputs [get_ports {host_req host_we host_addr* host_wdata*}]
set host_outputs [get_ports {host_ack host_rdata*}]
set_input_delay {*}$core_outside -max $share_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $share_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# GATE CONTROL AND RESETS
set gate_inputs [get_ports {core_rst_n gate_rx_rst_n gate_open gate_wptr_sync*}]
set_input_delay {*}$core_outside -max $share_budget $gate_inputs
set_input_delay {*}$core_outside -min 0 $gate_inputs
set_output_delay {*}$core_outside -max $share_budget [get_ports {gate_busy gate_swept}]
set_output_delay {*}$core_outside -min 0 [get_ports {gate_busy gate_swept}]

# SCAN
# Chains 0 and 1 hold rx_clk flops and chains 2 to 13 core_clk flops. Their ports keep 40% of the
# core period outside against the clock of their flops.
set rx_scan_in [get_ports {scan_in[0] scan_in[1]}]
set rx_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$rx_outside -max $share_budget $rx_scan_in
set_input_delay {*}$rx_outside -min 0 $rx_scan_in
set_output_delay {*}$rx_outside -max $share_budget $rx_scan_out
set_output_delay {*}$rx_outside -min 0 $rx_scan_out
set_input_delay {*}$core_outside -max $share_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $share_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# In this mode scan_en is held low, so scan_in reaches only the first flop's scan input and scan_out
# carries no functional data. The ports keep their budgets all the same, so that no endpoint is left
# unconstrained.

# CROSSINGS
# rx_clk and core_clk are asynchronous. Every path between them ends on a synchronizer, or on FIFO and
# refusal words that a synchronized pointer or toggle qualifies at least two core cycles later. Each is
# bounded to one core period, which keeps the bits of a Gray pointer within one sample, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The wake flag and the Gray write pointer leave on rx_clk for synchronizers on the top's ungated core
# branch. Half a core period inside the slice leaves the other half of the top's bound for its wire.
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_clocks rx_clk] -to [get_ports {gate_wake gate_wptr[*]}]
set_false_path -hold -to [get_ports {gate_wake gate_wptr[*]}]

# The raw rx reset pin reaches only the slice's rx reset synchronizer. It is asynchronous, so it is
# bounded like the pointer outputs and has no hold check. The input delay gives the bound a start,
# since the timer leaves a path from a port without one untimed.
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
