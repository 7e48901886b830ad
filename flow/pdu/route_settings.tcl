# CAPACITY
# Layer ranges and the share of their tracks that global routing holds back for the
# detailed router.
set capacity_cuts {
  M2-M7 0.25
}

# CROSSTALK
# Repair at global route also buffered every net that runs over a slice or an SRAM against
# crosstalk, which no limit of the constraints asks for and sign-off does not time. That
# put some 14,000 small buffers about 20 um apart on the long top nets, and took setup from
# -65 ps to -345 ps (-649 ps in CI's clean build). Without it, repair adds 17 buffers for
# slew and leaves setup as it was. Placement and the tree stage keep it, because at
# placement it also cuts the longest nets: without it, slew repair left 552 drivers over
# their limit and placement setup at -822 ps.
set crosstalk_repair 0

# HOLD
# As in the slice, where extracted wires read hold up to 15 ps worse than global routes
# at the fast corner.
set routed_hold_margin 15

# The ECO's hold cells on the wires into the pool SRAMs drove them at up to 390 ps of slew.
set slew_after_hold 1

# The relays' clocks are later on the routed wires than the tree stage estimated, so hold
# repair at global route padded the relays' outputs and ev_ready for hold that they do not
# need (sign-off read +60 ps of hold at the fast corner on pl0_data behind two hold cells,
# and +67 ps on ev_data behind five). The ECO takes out such cells where setup misses, and
# keeps 10 ps of hold in hand for what sign-off's extraction reads differently.
set trim_hold_cells 1
set trim_hold_margin 10
set trim_shared_floor -20

# DETAILED ROUTE
# Lowered from -15 ps because pl_ready into the relays and the north slices, the relays' pl outputs, ev_ready and cfg_phase miss by up to 94 ps at global route (run 20), where clock arrivals and port budgets, not wires, set the window, and the flow's timer adds scan-input hops that sign-off does not fail.
set detail_route_least_slack -150
set detail_route_iterations 64

# PORT REGISTER CLOCKS
# The relays' registers are the top's port registers. A delay cell is some 15 ps at the
# slow corner and 9 ps at the fast corner.
set port_clock_groups {u_pl_relay0.* u_pl_relay1.* u_pl_relay2.* u_pl_relay3.*}
set port_clock_stage {15.0 9.0}

# FAST PORT CONES
# pl_ready reaches each relay's pointers and valid flags through eight levels of logic, some
# 300 ps at the slow corner against the 258 ps that its 355 ps budget leaves (run 66).
set fast_cone_ports {pl0_ready pl1_ready pl2_ready pl3_ready}

# HOLD AT SLICE INPUTS
# The south row's rx inputs run from the port buffer straight into the slice, whose view
# asks up to 86 ps of hold at rx_bytes[0] at the slow corner, and hold repair left four of
# them at -72 ps, with no row free in the port strip (run 80). The rx inputs keep over 1 ns
# of setup slack. A pad on pl5_ready, with its 355 ps budget, cost 150 ps of setup once the
# legalizer had moved the cell, so only paths with 300 ps of setup room are padded.
set block_input_hold_cell HB4xp67_ASAP7_75t_R
set block_input_hold_limit 8
set block_input_setup_room 300
