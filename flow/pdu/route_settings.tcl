# CAPACITY
# Layer ranges and the share of their tracks that global routing holds back for the
# detailed router.
set capacity_cuts {
  M2-M7 0.25
}

# HOLD
# As in the slice, where extracted wires read hold up to 15 ps worse than global routes
# at the fast corner.
set routed_hold_margin 15

# DETAILED ROUTE
set detail_route_least_slack -15
set detail_route_iterations 64
