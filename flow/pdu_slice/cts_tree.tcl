# BALANCED TREES
# core_clk and rx_clk each get one tree from their port.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root \
  -max_slew $tree_max_slew {*}$tree_options
