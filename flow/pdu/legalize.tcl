# PAIR CHANNELS
# The soft blockages over the pair channels keep the unit logic out of them during global
# placement only. The legalizer also keeps moved cells off soft blockages, and it pushed
# the repair buffers of the channel wires (about 1,800 at placement) some 40 um into the
# spine, where they crowded out the spine's own cells in turn. They go once the cells
# have their places.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# REGION MEMBERS
# Every region is a fence for the legalizer. Repair gives a new buffer the group of the
# cell that it drives or is driven by, wherever the buffer stands, and the legalizer then
# dragged buffers from the channels up to 270 um into the spine's regions. A buffer put
# inside a region without its group was thrown out of the centre column into the port
# strip instead. So before each legalization a cell outside its region's boxes leaves
# the group, and a free cell inside a region's box joins that region. Cells that the
# region's name pattern holds are never moved out.
proc region_boxes {region} {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc inside_boxes {inst boxes} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach item $boxes {
    lassign $item x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

set regions {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    continue
  }
  set property [odb::dbStringProperty_find $region pattern]
  set pattern [expr {$property eq "NULL" ? "" : [$property getValue]}]
  lappend regions [list $group [region_boxes $region] $pattern]
}

set left 0
set joined 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    foreach item $regions {
      lassign $item region_group boxes pattern
      if {[$region_group getName] eq [$group getName]} {
        if {![inside_boxes $inst $boxes] && ($pattern eq "" || ![regexp $pattern [$inst getName]])} {
          $group removeInst $inst
          incr left
        }
        break
      }
    }
    continue
  }
  foreach item $regions {
    lassign $item region_group boxes pattern
    if {[inside_boxes $inst $boxes]} {
      $region_group addInst $inst
      incr joined
      break
    }
  }
}
puts "top: $left cells left regions they stood outside of, $joined joined the region they stood in"
