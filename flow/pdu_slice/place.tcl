# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6

# Placement estimates keep the kit's average signal wire.
set signal_wire_layers {}

# The timing-driven passes of the placer repair the netlist as they go. The slice keeps
# those repairs, which cost a few percent of its area and shorten its worst paths.
set keep_placement_repairs 1

# DENSITY
# A little above the starting utilization, so the placer spreads cells evenly over the core.
set place_density 0.68

# Every port gets a buffer at its pin, so the top's wire never loads a flop deep inside
# and no input meets logic directly. scan_en is held by case analysis in the functional
# constraints, so it is named for a buffer of its own. test_mode drives nothing here.
set buffer_outputs 1
set buffer_inputs 1
set case_inputs {scan_en}
set input_buffer BUFx4f_ASAP7_75t_R

# The slice places its pins again once its logic has a place.
set replace_pins 1

# SCAN CHAINS
# Clock, chain inputs, chain outputs.
set scan_chains {
  rx_clk   {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}
  core_clk {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
           {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}
}
set scan_max_length 1500
set scan_band 2.7
set synchronizer_heads {*stage1*}

# REPAIR
# Setup is repaired once the cells have a place, with the clocks still ideal, so that the
# clock tree starts from paths that already meet. Most ends that missed at placement were
# the framer's field decode and the placer's output stage, whose first gates were the
# smallest of their kind.
set repair_setup 1
set area_per_period 10
