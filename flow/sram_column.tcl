# SRAM COLUMN
# A lane's four SRAMs stack from south to north beside the slice, pins towards it. Each
# row gives the wrapper instance (lane number appended at the top), the macro, and how
# the slice ports split over it: port prefix, first port bit and width of the slice.
set sram_column {
  u_pool_lo  fakeram7_64x256 pool 0   256
  u_pool_hi  fakeram7_64x256 pool 256 256
  u_ctx_main fakeram_256x128 ctx  0   128
  u_ctx_run  fakeram_256x64  ctx  128 64
}

# Height of the stack, from the masters' LEF.
proc sram_column_height {} {
  global sram_column
  set height 0
  foreach {wrapper master prefix first width} $sram_column {
    set height [expr {$height + [[[ord::get_db] findMaster $master] getHeight]}]
  }
  return $height
}
