# SRAM TREES
# A region's SRAMs get a small tree of their own, from a tap on the output of the region's
# gate. Their clock pins face the slices across narrow gaps, so only the tree builder finds
# a buffered way to them round the macros. The lead over the registers is set later, when
# the regions are balanced.
set sram_taps {}
dict for {region pins} $sram_pins {
  set gate [regional_gate $region]
  foreach iterm $pins {
    $iterm connect [output_net $gate]
  }
  set tap [insert_buffer -load_pins [lmap iterm $pins {sta::db_to_sta_pin $iterm}] \
    -buffer_cell $tap_buffer -location [dbu_location {*}[inst_center $gate]] \
    -buffer_name trunk_sram -net_name trunk_sram]
  dict set sram_taps $region $tap
}
settle
clock_tree_synthesis -clk_nets [lmap tap [dict values $sram_taps] {[output_net $tap] getName}] \
  -buf_list $tree_buffers -root_buf $tree_root -max_slew $tree_max_slew {*}$tree_options
