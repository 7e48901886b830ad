# CAPACITY
# Layer ranges and the share of their tracks that global routing holds back for the
# detailed router.
set capacity_cuts {
  M2-M6 0.25
}

# HOLD
# Global routes keep 10 ps of hold in hand. With 10 or 15 ps there, extraction read the
# worst end at 6 to 8 ps either way, and the ECO pads every end under its own margin on
# extracted wires. At 15 ps the tag cache's landing registers took a hold buffer that they
# did not need after extraction, which cost them about 30 ps of setup at the slow corner.
set routed_hold_margin 10

# DETAILED ROUTE
# Routing goes ahead within 5% of the period. The ECO stage works on the routed wires, and
# whatever it leaves stands in the open items with its figure.
set detail_route_least_slack -35
set detail_route_iterations 64

# ECO
# Sign-off's extraction read setup 3 ps worse than the flow's on the same routed slice,
# so the ECO keeps 5 ps in hand.
set eco_setup_margin 5

# Sign-off counts a port's delay from a mean clock arrival up to 6 ps earlier than the flow's,
# and read hold 1.8 ps short in shift mode on tag_resp into a register clocked a stage late,
# where the flow read 6 ps in hand. The ECO keeps 12 ps of hold in hand.
set eco_hold_margin 12

# Hold repair at global route padded the tag answer's input ports with up to four buffers,
# after which the last of them missed setup by 0.1 ps at sign-off (tag_resp_len[31] into
# the tag cache, run 75). The ECO takes out a hold cell on a path that misses setup where
# every hold check behind it keeps the ECO's own margin without it.
set trim_hold_cells 1
set trim_hold_margin $eco_hold_margin

# The tag answer's inputs have a window of about 6 ps at sign-off, between setup at the slow
# corner and hold in shift mode at the fast one. The ECO's hold cells on them left setup 1.2 ps
# short at sign-off (run 107). Hold cells on paths under the setup margin become LVT where the
# hold checks behind them keep 8 ps in the flow's timing, some 2 ps at sign-off.
set hold_vt_swap 1
set hold_vt_margin 8

# The tag answer's valid bit reaches the lookup cache's registers 45 ps ahead of the mean clock
# arrival that its 470 ps budget counts from, and setup repair finds no buffering or sizing
# that closes it. Its cone into registers takes SLVT cells.
set fast_cone_ports {tag_resp}
