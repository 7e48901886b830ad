# SIZE
# The slice is as tall as its SRAM column. Its width was set at the first synthesis to give
# 62% utilization to the cells as they will be placed, with every flop counted as its scan
# twin, and it stays at that outline, which the top's floorplan and the die-area goal are
# built on. Cells added by later RTL changes raise the starting utilization instead.
set row_height 0.27
set site_width 0.054

set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set column_height [ord::dbu_to_microns [sram_column_height]]
set rows [expr {int(ceil($column_height / $row_height))}]
set core_height [expr {$rows * $row_height}]

# The width is a multiple of 0.432 um (eight sites), where the M3, M5 and site grids meet,
# so the pins of a mirrored copy stay on the top's tracks. The first synthesis gave 207 such
# steps (89.424 um).
set site_step 8
set outline_steps 207
set sites [expr {$site_step * $outline_steps}]
set core_width [expr {$sites * $site_width}]

# Taps count too: an end cap at each end of every row, and one more in every other row
# for each 25 um of width.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]
set taps [expr {$rows * (2 + $core_width / 50.0)}]
set cell_area [expr {$cell_area + $taps * $tap_area}]

# Two rows are left free at the south and north edges, so the M5 straps end short of the
# pins there.
set edge_rows 2
set edge [expr {$edge_rows * $row_height}]
set die_height [expr {$core_height + 2 * $edge}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $edge $core_width [expr {$die_height - $edge}]]

puts [format "slice: cell area %.1f um2 with scan and taps, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] $core_width $die_height]

# PLACEMENT OUTPUT REGISTERS
# The pl_ registers and the clock gates that only they use are held in a band along the
# north edge, beside their pins. Left to the placer, they stood near the pool SRAM in the
# south, 200 um from their pins, so both the outputs and the gates' enables from pl_ready
# crossed the whole slice within the port budget. Their data comes from registers with
# several hundred ps in hand. The band has room for them at 60% of its area.
set output_pattern {^u_placer\.pl_(?:data|addr|be|valid)\M}
set output_density 0.6

set block [ord::get_db_block]
set output_cells {}
foreach inst [$block getInsts] {
  if {[regexp $output_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend output_cells $inst
  }
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL"} {
    continue
  }
  set loads 0
  set outputs 0
  foreach load [[$gated getNet] getITerms] {
    if {[$load getInst] ne $inst} {
      incr loads
      if {[regexp $output_pattern [[$load getInst] getName]]} {
        incr outputs
      }
    }
  }
  if {$loads > 0 && $loads == $outputs} {
    lappend output_cells $inst
  }
}

set output_area 0.0
foreach inst $output_cells {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set output_area [expr {$output_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set band_rows [expr {int(ceil($output_area / $output_density / $core_width / $row_height))}]
set band_low [expr {$die_height - $edge - $band_rows * $row_height}]

set region [odb::dbRegion_create $block pl_outputs]
set group [odb::dbGroup_create $region pl_outputs]
odb::dbBox_create $region 0 [ord::microns_to_dbu $band_low] [ord::microns_to_dbu $core_width] \
  [ord::microns_to_dbu [expr {$die_height - $edge}]]
foreach inst $output_cells {
  $group addInst $inst
}
odb::dbStringProperty_create $region pattern $output_pattern
puts [format "slice: %d pl_ registers and gates, %.1f um2, held in the top %d rows" \
  [llength $output_cells] $output_area $band_rows]
