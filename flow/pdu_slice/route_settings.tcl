# CAPACITY
# Layer ranges and the share of their tracks that global routing holds back for the
# detailed router.
set capacity_cuts {
  M2-M6 0.25
}

# HOLD
# Extracted wires read hold up to 15 ps worse than global routes at the fast corner, so
# the repair at global route keeps that much in hand.
set routed_hold_margin 15

# DETAILED ROUTE
set detail_route_least_slack -15
set detail_route_iterations 64

# ECO
# Sign-off's extraction read setup 3 ps worse than the flow's on the same routed slice,
# so the ECO keeps 5 ps in hand.
set eco_setup_margin 5

# Sign-off counts a port's delay from a mean clock arrival up to 6 ps earlier than the flow's,
# and read hold 1.8 ps short in shift mode on tag_resp into a register clocked a stage late,
# where the flow read 6 ps in hand. The ECO keeps 12 ps of hold in hand.
set eco_hold_margin 12
