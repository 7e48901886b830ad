# SRAM CLOCK PINS
# The tree builder would balance the SRAMs against the registers of their region, so
# their clock pins come off the branches here and go back at a planned lead once the
# trees stand.
set sram_pins {}
dict for {region head} [trunk_heads] {
  foreach iterm [tree_sinks $head] {
    if {[is_sram_pin $iterm]} {
      dict lappend sram_pins $region $iterm
      $iterm disconnect
    }
  }
}

# TREES
# Every region gets a balanced tree below its head, and each rx lane one from its mux to
# the slice. The trunk above the heads stays as placed.
set tree_roots {}
foreach net [dict values [trunk_heads]] {
  lappend tree_roots [$net getName]
}
foreach region [gate_regions] {
  if {[regexp {^slice(\d+)$} $region -> lane]} {
    lappend tree_roots [[output_net [port_mux rx_clk$lane]] getName]
  }
}

# The tree builder buffers only the nets that it is given. Left out, the tag unit's leaf
# gates drove their registers at 132 ps of slew, and built together with the regions,
# their registers came up to 78 ps after the rest of the region. The leaf gates get their
# trees first, so that the regions' trees are balanced against them.
set leaf_roots {}
foreach inst [find_insts * ICG*] {
  if {[is_leaf_gate $inst]} {
    lappend leaf_roots [[output_net $inst] getName]
  }
}
if {[llength $leaf_roots]} {
  clock_tree_synthesis -clk_nets $leaf_roots -buf_list $tree_buffers -root_buf $tree_root \
    -max_slew $tree_max_slew {*}$tree_options
}
clock_tree_synthesis -clk_nets $tree_roots -buf_list $tree_buffers -root_buf $tree_root \
  -max_slew $tree_max_slew -distance_between_buffers $tree_buffer_distance {*}$tree_options
