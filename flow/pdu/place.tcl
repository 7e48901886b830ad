# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# The top's long wires run on M4 to M7, whose resistance is half the kit's average wire,
# which would have repair buffer them every 60 um or so.
set signal_wire_layers {M4 M5 M6 M7}

# The timing-driven passes of the placer repair the netlist while the cells are still
# spread out, and the placer then finds each new buffer a legal place near its wire.
# Buffers added only after placement had to move off the slices and SRAM columns they
# were put over, so their wires ran back and forth and the spine overflowed.
set keep_placement_repairs 1

# DENSITY
# The top's own cells are few against its free area, so a low density spreads them along
# the spine instead of piling them up at the centre.
set place_density 0.45
set buffer_outputs 0

# The top keeps its pins, which follow the slices and were placed with them.
set replace_pins 0

# SCAN CHAINS
# The slices' chains run straight between their ports. Chains 112 to 115 and 117 hold the
# top's core_clk flops and chain 116 its cfg_clk flops.
set scan_chains {
  core_clk {scan_in[112] scan_in[113] scan_in[114] scan_in[115] scan_in[117]}
           {scan_out[112] scan_out[113] scan_out[114] scan_out[115] scan_out[117]}
  cfg_clk  {scan_in[116]} {scan_out[116]}
}
set scan_max_length 1500
set scan_band 2.7

# The top's flops stand in the centre column, the channels, the spine and the port strips,
# with slices and SRAM columns between them. Chains in horizontal bands crossed the die in
# every band, over two slices at a time, so the top takes each next flop by distance.
set scan_order nearest
set synchronizer_heads {*stage1*}

# REPAIR
# Nearly every net that the top's repair buffers runs for tens or hundreds of um, where a
# chain of small buffers costs several times the delay of a few strong ones, so repair
# takes buffers of BUFx4f and up. Setup is repaired here, before the clock tree, because
# the lane, tag and event wires decide where the top's cells should stand.
set weak_buffers {BUFx2_* BUFx3_* BUFx4_* BUFx5_*}
set repair_setup 1

# Buffers that the repair puts over a slice or an SRAM column are legalized into the port
# strips or the spine, so the wires that cross the blocks are repaired once more from
# there. That took the placed top from -41.5 ps (run 50, a tag request of slice 3 sent down
# to the south strip and up to the spine) to 0.00 (run 51), by resizing alone.
set repair_legal 1

# The top's cells take under 2% of its core, so time is bought with area at a high price.
set area_per_period 20
