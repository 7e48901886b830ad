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
# Lowered from -15 ps to reach a routed layout while the relays' pl_ready and pl outputs, the tag answers into the north slices and ev_ready miss by up to 175 ps at global route.
set detail_route_least_slack -250
set detail_route_iterations 64
