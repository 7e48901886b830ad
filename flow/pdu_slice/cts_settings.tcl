# CLOCK LAYERS
# M5 and M6 carry the trunks, at 19 and 12 ohm/um against the 51 ohm/um that the platform
# assumes for an average clock wire.
set tree_layers M5-M6

# TREE CELLS
# LVT buffers only, so that the tree's insertion stays short and every leaf drives the
# same kind of edge.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set tree_root BUFx16f_ASAP7_75t_L

# SKEW AND SLEW
# Half of the 60 ps region budget goes to the tree itself, and routing takes most of the
# rest. The slew aim at the slow corner keeps clock pins well under the 60 ps that
# sign-off allows at the typical one.
set tree_max_skew 30
set tree_max_slew 45

# LEAF GATES
# The placer's cache gates take tag_resp, 470 ps after the clock and behind its port
# buffer, into their enable, and see the clock some 100 ps before their registers.
set fast_gate_ports {tag_resp}

# REPAIR MARGINS
# Hold inside a block reads some 5 ps worse in flat timing than alone.
set setup_margin 0
set hold_margin 6
set hold_buffer_percent 20

# SETUP REPAIR
# The worst paths of the slice are logic that only the RTL can shorten. Repair after the
# tree goes on past them to every end within reach, at the price of area the core still
# has (about 30% free after the tree).
set close_reachable 1
set area_per_period 10

# SHIFT MODE
# Hold repair also covers the shift constraints, in scenes of their own. They alone time
# the scan inputs into the chains and the rx_clk registers into core_clk registers, whose
# trees stand some 55 ps apart.
set shift_scenes 1
