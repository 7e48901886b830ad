# CLOCK LAYERS
# The branches cross the die between the slices and over them, on the two lowest-resistance
# layers that the top routes.
set tree_layers M6-M7

# TREE CELLS
# LVT buffers only, as in the slice, so that both levels' trees scale alike between the
# corners.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set tree_root BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L

# Every delay in the trunk is a chain of the plain buffer. The hold buffer gave some 55 ps a
# stage, but behind a relay's strip it read 112 ps at 125 ps of slew at global route, and it
# falls 18 ps slower than it rises.
set delay_buffer BUFx4f_ASAP7_75t_L

# SKEW AND SLEW
# As in the slice. The trunk balances the regions against each other.
set tree_max_skew 30
set tree_max_slew 45

# The ungated branch joins the controller under the gates to the synchronizers in the
# spine, about 200 um away, and its first wire came to 211 ps of slew without repeaters.
set tree_buffer_distance 100

# TRUNK
# Latencies in ps from the core_clk port, late at the slow corner. The SRAM lead counts
# from the mean arrival at its region's registers, those inside a slice included.
set gate_latency_limit 180
set divider_latency {150 250}
set sram_lead {60 80}
set balance_tolerance 10
set chain_step 150 ;# um between the buffers of an SRAM chain
set branch_step 120 ;# um between the buffers of a slice branch

# The planned chains' wires, at twice the least spacing.
set trunk_layers M6-M7
set trunk_rule trunk_spaced
set register_latency_limit 640
set region_skew_limit 60
set hierarchy_skew_limit 120
set rx_latency_limit 640
set rx_skew_limit 60

# The constraints set no slew limit on the clocks. Sign-off holds clock pins to 60 ps at the
# typical corner, and the trunk report reads the slow corner against the same figure.
set clock_slew_limit 60

# SETUP REPAIR
# The south row's pl_ready ends miss by far more than the rest, and repair then judged the
# clock out of reach and left other ends that it could close.
set close_reachable 1

# REPAIR MARGINS
set setup_margin 0
set hold_margin 3
set hold_buffer_percent 20

# The south row's rx wires run a few um from port to pin, and each needs about 100 ps at the
# slow corner for the slice's own rx insertion. Plain buffers give some 15 ps a stage, so hold
# repair also takes the delay cells, of which three or four cover a wire.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SHIFT MODE
# Sign-off times hold in every mode. The shift constraints alone time the rx outputs against
# scan_clk, where they missed by up to 155 ps.
set shift_scenes 1

# RELAY STRIPS
# Eight leaves over a relay's 45 or so leaf gates, five or six gates a leaf.
set strip_leaves 8
set strip_leaf_buffer BUFx8_ASAP7_75t_L
set strip_buffer BUFx12f_ASAP7_75t_L
set strip_gate ICGx4_ASAP7_75t_L ;# drives a gate's 16 registers on its own
