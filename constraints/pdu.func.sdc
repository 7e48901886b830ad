# CLOCKS
set core_period 709 ;# ps, the unit of the kit's Liberty
set rx_period 2560
set lanes {0 1 2 3 4 5 6 7}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}

# cfg_clk is core_clk through the divider's clock gate, which passes every other pulse: it rises on
# source edges 1 and 5 and falls on edge 2. It is created on the gate's output, after the divider
# register, because a clock created on a register's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_clocking.u_divider.u_gate.u_icg/GCLK]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
proc setup_uncertainty {period} {
  return [expr {ceil(0.03 * $period * 10) / 10.0}]
}

set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}]] [get_clocks cfg_clk]
foreach lane $lanes {
  set_clock_uncertainty -setup [setup_uncertainty $rx_period] [get_clocks rx_clk$lane]
}
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeram7_2048x39}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# TEST PINS
# Functional timing holds the scan enable and the test mode low, as the chip does outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs] ;# fF

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# RX LANES
# The TCP engine launches and takes the rx data on registers that the chip's tree balances with the
# block's own rx registers, which all stand inside slice N. The mean arrival that the budgets count
# from leaves out a hardened block's registers, and the top has no rx register of its own, so it falls
# back to the rx_clk port's edge. That edge comes 74 to 265 ps (slow corner) ahead of the slice's
# rx_clk pin, and with the least input delay of 0 about 2,400 rx ends missed hold by up to 170 ps,
# more than hold repair could buffer. Behind the clock tree the budgets count from the slice's rx_clk
# pin instead, the nearest point to those registers that the top can name. The slice's own insertion
# stays counted against the top, which keeps its hold check on the safe side.
foreach lane $lanes {
  set rx_outside [at_mean_arrival rx_clk$lane]
  if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $rx_outside] == 2} {
    lappend rx_outside -reference_pin [get_pins u_slice$lane/rx_clk]
  }
  set rx_inputs [get_ports "rx${lane}_valid rx${lane}_data* rx${lane}_first rx${lane}_last rx${lane}_bytes* rx${lane}_conn* rx${lane}_seq*"]
  set rx_outputs [get_ports "rx${lane}_ready rx${lane}_refuse_*"]
  set_input_delay {*}$rx_outside -max 1150 $rx_inputs
  set_input_delay {*}$rx_outside -min 0 $rx_inputs
  set_output_delay {*}$rx_outside -max 1150 $rx_outputs
  set_output_delay {*}$rx_outside -min 0 $rx_outputs
}

# PLACEMENT CHANNELS
set pl_inputs [get_ports pl*_ready]
set pl_outputs [get_ports {pl*_valid pl*_addr* pl*_data* pl*_be*}]
set_input_delay {*}$core_outside -max 355 $pl_inputs
set_input_delay {*}$core_outside -min 0 $pl_inputs
set_output_delay {*}$core_outside -max 355 $pl_outputs
set_output_delay {*}$core_outside -min 0 $pl_outputs

# EVENTS
set_input_delay {*}$core_outside -max 320 [get_ports ev_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ev_ready]
set_output_delay {*}$core_outside -max 320 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ev_valid ev_data*}]

# AXI4-LITE AND CFG PHASE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                           s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$cfg_outside -max 570 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 570 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
set_output_delay {*}$core_outside -max 570 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# SCAN
# Bits 14N to 14N+13 are slice N's chains (the first two on rx_clkN, the rest on core_clk), bits 112
# to 115 and 117 the top's core_clk chains and bit 116 its cfg_clk chain. Each port has 40% of the
# core period outside against the clock of its flops.
proc scan_ports {direction first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "scan_${direction}\[$bit\]"
  }
  return [get_ports $names]
}

set scan_budget [expr {0.40 * $core_period}]
foreach lane $lanes {
  set rx_outside [at_mean_arrival rx_clk$lane]
  set rx_first [expr {14 * $lane}]
  set rx_last [expr {$rx_first + 1}]
  set core_first [expr {$rx_first + 2}]
  set core_last [expr {$rx_first + 13}]
  set_input_delay {*}$rx_outside -max $scan_budget [scan_ports in $rx_first $rx_last]
  set_input_delay {*}$rx_outside -min 0 [scan_ports in $rx_first $rx_last]
  set_output_delay {*}$rx_outside -max $scan_budget [scan_ports out $rx_first $rx_last]
  set_output_delay {*}$rx_outside -min 0 [scan_ports out $rx_first $rx_last]
  set_input_delay {*}$core_outside -max $scan_budget [scan_ports in $core_first $core_last]
  set_input_delay {*}$core_outside -min 0 [scan_ports in $core_first $core_last]
  set_output_delay {*}$core_outside -max $scan_budget [scan_ports out $core_first $core_last]
  set_output_delay {*}$core_outside -min 0 [scan_ports out $core_first $core_last]
}

set top_core_scan_in [get_ports {scan_in[112] scan_in[113] scan_in[114] scan_in[115] scan_in[117]}]
set top_core_scan_out [get_ports {scan_out[112] scan_out[113] scan_out[114] scan_out[115] scan_out[117]}]
set_input_delay {*}$core_outside -max $scan_budget $top_core_scan_in
set_input_delay {*}$core_outside -min 0 $top_core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $top_core_scan_out
set_output_delay {*}$core_outside -min 0 $top_core_scan_out
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[116]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[116]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[116]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[116]}]

# The chains shift only in shift mode, whose constraints time these ports. In this mode scan_en is
# held low, so scan_in reaches only the first flop's scan input and scan_out carries no functional
# data. Their setup is not timed here: under the functional budget the wires between the scan pins
# beside core_clk and the north slices missed by up to 296 ps. Hold stays timed, so that no endpoint
# is left unconstrained.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# CROSSINGS
# Each rx_clkN is asynchronous to core_clk. At the top, the paths between them run from a slice's wake
# flag and Gray write pointer into the two-flop synchronizers on the ungated core branch. They have no
# hold check. The pointer is bounded to one core period, which keeps its bits within one sample and
# lets a beat show in gate_wptr_sync after c3, as the latency tables count.
# The wake flag is a single bit with no partner to stay coherent with, so its bound sets only when the
# slice's gate opens. Its synchronizer stands beside the gates, about 500 um from a north-row slice, so
# it gets two core periods. A wake may then be first sampled at c2 instead of c1, and the context read
# of a stopped slice is issued after c5 against 15 cycles.
foreach lane $lanes {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -through [get_pins u_slice$lane/gate_wake] \
    -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}

# The reset pins are asynchronous and reach only reset synchronizers (core_rst_n and cfg_rst_n in the
# top, rx_rst_nN in slice N and in the top). Each is bounded to one core period and has no hold check.
# The input delay gives the bound a start, since the timer leaves a path from a port without one
# untimed.
set reset_pins [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
set_input_delay 0 -clock core_clk $reset_pins
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# An rx reset pin reaches its core_clk synchronizer in the spine from the south edge, up to 500 um away.
# The pin stays low for at least 4 rx_clk periods (14.4 core cycles), and the core copy only starts the
# slice's reset handshake, which waits for it, so these paths get two core periods. The paths into the
# slices' own rx_clk synchronizers keep one.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rx_rst_n*] -to [get_clocks core_clk]

# The register file drives host_we, host_addr and host_wdata one cfg_clk cycle before it raises
# host_req and changes them only after host_ack has fallen. A slice uses them only while it sees
# host_req high, one core edge after host_req at the earliest, so they are at least three core
# periods old there and two are allowed. An assertion in the register file checks that they stay
# stable while host_req is high.
set host_bus_pins [get_pins {u_slice*/host_we u_slice*/host_addr[*] u_slice*/host_wdata[*]}]
set_multicycle_path -setup 2 -end -from [get_clocks cfg_clk] -to $host_bus_pins
# The hold check stays at the launch edge, as for a single-cycle path.
set_multicycle_path -hold 1 -end -from [get_clocks cfg_clk] -to $host_bus_pins

# The register file takes host_rdata at the cfg_clk edge after the one at which it first sees
# host_ack high, and a slice holds host_rdata while host_ack is high, so the read data has one
# more cfg_clk period than the acknowledge. An assertion in the register file checks that
# host_rdata stays stable while host_ack is high.
# The slice pins are outputs of a hardened block, not startpoints, so the paths are named through them.
set host_read_pins [get_pins {u_slice*/host_rdata[*]}]
set_multicycle_path -setup 2 -end -through $host_read_pins -to [get_clocks cfg_clk]
# The hold check stays at the launch edge, as for a single-cycle path.
set_multicycle_path -hold 1 -end -through $host_read_pins -to [get_clocks cfg_clk]

# TAG FENCE
# A pair stage registers tag_fence_req and tag_fence_tag on the same edge for its two slices,
# and the paths start at its tag register. The pattern matches a register's own name in the
# synthesized netlist, where the stage is kept as a unit, and the flat name in the layout. It
# also names the tag unit's tag register, from which every path ends at a pair stage.
set fence_tag_clocks [get_pins -hierarchical {*fence_tag*/CLK}]
set fence_tag_pins [get_pins {u_slice*/tag_fence_tag[*]}]
# The tag unit loads tag_fence_tag one edge before it can raise tag_fence_req and keeps it until the
# fence has ended, and the pair stage copies both every cycle, so its copies keep that order. A slice
# registers both on the same edge and reads its copy of the tag only in the cycle in which its copy
# of the request first shows high, so the tag is at least two core periods old there. Assertions
# in the tag unit and in the pair stage check that the tag never changes while the request is high.
set_multicycle_path -setup 2 -end -from $fence_tag_clocks -to $fence_tag_pins
# The hold check stays at the launch edge, as for a single-cycle path.
set_multicycle_path -hold 1 -end -from $fence_tag_clocks -to $fence_tag_pins
