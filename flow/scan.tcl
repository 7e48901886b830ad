# SCAN TWINS
# Every edge-triggered flop of the kit has a scan twin of the same drive with the same
# QN output, so the chains invert at every stage.
proc scan_twin {master} {
  if {![regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Removes tie cells and buffers whose output no longer reaches a pin or a port. Synthesis
# drives the tied-off scan outputs of the RTL through delay buffers (HB), which count too.
proc remove_orphans {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [signal_net $iterm]
        if {$net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [signal_net $iterm]
          if {$net ne "" && [$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# SWAP
proc swap_scan_flops {scan_enable report} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set missing {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [regexp {^SDF} [$master getName]]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend missing "[$inst getName] [$master getName]"
      continue
    }
    set name [$inst getName]
    set copy [odb::dbInst_create $block $twin "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net ne "" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$copy findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $copy rename $name
    incr swapped
  }

  # A clock gate whose test enable is tied off takes scan_en, so that no leaf gate can
  # stop a chain while it shifts.
  set gates 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [signal_net $test_enable]
    if {$net eq "" || [is_tied $net]} {
      connect_input $test_enable $enable_net
      incr gates
    }
  }

  set removed [remove_orphans]

  set stream [open $report w]
  puts $stream "flops swapped for scan twins: $swapped"
  puts $stream "clock gates given scan_en as test enable: $gates"
  puts $stream "tie and buffer cells left without loads and removed: $removed"
  puts $stream "flops without a scan twin: [llength $missing]"
  foreach line $missing {
    puts $stream "  $line"
  }
  close $stream
  if {[llength $missing] > 0} {
    error "scan: [llength $missing] flops have no scan twin, see $report"
  }
  return $swapped
}

# CHAINS
proc flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_flop [$inst getMaster]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A synchronizer's first stage samples a flop of another clock, and a chain must not end
# on it. Flops whose names match the level's patterns count as well, because a reset
# synchronizer samples a port.
proc is_synchronizer_head {inst clock_of patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [signal_net [$inst findITerm D]]
  if {$net eq ""} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver ne "" && [dict exists $clock_of $driver]} {
    return [expr {[dict get $clock_of $driver] ne [dict get $clock_of $inst]}]
  }
  return 0
}

# Serpentine order over horizontal bands, so that neighbours in a chain are neighbours
# on the die.
proc location_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Nearest flop first, from a starting point. A chain then stays inside the channel or
# column that it is in until that has no flop left, and a hop crosses a hard block only
# where one area ends. The flops are kept in square bins, and the search widens one ring
# of bins at a time until no nearer flop can be found.
proc nearest_order {flops start_x start_y bin} {
  set bins [dict create]
  foreach inst [lsort -command {apply {{a b} {expr {[$a getId] - [$b getId]}}}} $flops] {
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $inst $x $y]
  }
  set ordered {}
  set x $start_x
  set y $start_y
  set left [llength $flops]
  while {$left > 0} {
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || ($ring - 1) * $bin <= $best_distance} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {abs($i - $column) != $ring && abs($j - $row) != $ring} {
            continue
          }
          if {![dict exists $bins [list $i $j]]} {
            continue
          }
          set index 0
          foreach item [dict get $bins [list $i $j]] {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $i $j $index]
              set best_distance $distance
            }
            incr index
          }
        }
      }
    }
    lassign $best i j index
    set members [dict get $bins [list $i $j]]
    lassign [lindex $members $index] inst x y
    lappend ordered $inst
    set members [lreplace $members $index $index]
    if {[llength $members]} {
      dict set bins [list $i $j] $members
    } else {
      dict unset bins [list $i $j]
    }
    incr left -1
  }
  return $ordered
}

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [signal_net $iterm]
  if {$net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc stitch_scan_chains {chains max_length band_um head_patterns report {order serpentine}} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_um]
  set stream [open $report w]
  puts $stream [format "%-14s %-10s %7s %9s %9s  %s" chain clock flops hops_um longest_um "first / last flop"]

  # A generated clock also carries its master to the flops behind it, so such a flop
  # belongs to the generated clock.
  set clock_of [dict create]
  foreach {clock inputs outputs} $chains {
    set generated [get_property [get_clocks $clock] is_generated]
    foreach inst [flops_of_clock $clock] {
      if {[dict exists $clock_of $inst]} {
        set other [dict get $clock_of $inst]
        if {$generated == [get_property [get_clocks $other] is_generated]} {
          error "scan: [$inst getName] is clocked by $other and $clock"
        }
        if {!$generated} {
          continue
        }
      }
      dict set clock_of $inst $clock
    }
  }

  # A flop behind a generated clock that has no chain must not hide in its master's.
  set listed {}
  foreach {clock inputs outputs} $chains {
    lappend listed $clock
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name in $listed || ![get_property $clock is_generated]} {
      continue
    }
    foreach inst [flops_of_clock $name] {
      dict unset clock_of $inst
    }
  }
  set unchained {}
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && ![dict exists $clock_of $inst]} {
      lappend unchained [$inst getName]
    }
  }

  foreach {clock inputs outputs} $chains {
    set flops [dict keys [dict filter $clock_of value $clock]]
    if {$order eq "nearest"} {
      set first_input [$block findBTerm [lindex $inputs 0]]
      if {$first_input eq "NULL"} {
        error "scan: no port [lindex $inputs 0]"
      }
      set box [[lindex [$first_input getBPins] 0] getBBox]
      set flops [nearest_order $flops [$box xMin] [$box yMin] [ord::microns_to_dbu 20]]
    } else {
      set flops [location_order $flops $band]
    }
    set count [llength $inputs]
    set total [llength $flops]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set end [expr {($chain + 1) * $total / $count}]
      set members [lrange $flops $start [expr {$end - 1}]]
      set start $end
      if {[llength $members] > $max_length} {
        error "scan: chain [lindex $inputs $chain] would hold [llength $members] flops"
      }
      if {[llength $members] == 0} {
        error "scan: no $clock flops left for [lindex $inputs $chain]"
      }

      # Move the last flop that is no synchronizer head to the end of the chain.
      for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
        if {![is_synchronizer_head [lindex $members $last] $clock_of $head_patterns]} {
          break
        }
      }
      if {$last < 0} {
        error "scan: chain [lindex $inputs $chain] holds only synchronizer heads"
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

      set previous [port_net [lindex $inputs $chain]]
      set hops 0
      set longest 0
      set origin ""
      foreach inst $members {
        connect_input [$inst findITerm SI] $previous
        set previous [output_net $inst "scan_link_[$inst getId]"]
        lassign [$inst getLocation] x y
        if {$origin ne ""} {
          set hop [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
          set hops [expr {$hops + $hop}]
          set longest [expr {max($longest, $hop)}]
        }
        set origin [list $x $y]
      }

      set scan_out [$block findBTerm [lindex $outputs $chain]]
      if {$scan_out eq "NULL"} {
        error "scan: no port [lindex $outputs $chain]"
      }
      if {[$scan_out getNet] ne "NULL"} {
        $scan_out disconnect
      }
      $scan_out connect $previous

      puts $stream [format "%-14s %-10s %7d %9.1f %9.1f  %s / %s" [lindex $inputs $chain] $clock \
        [llength $members] [ord::dbu_to_microns $hops] [ord::dbu_to_microns $longest] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }

  puts $stream "removed tie and buffer cells: [remove_orphans]"
  puts $stream "flops in no chain: [llength $unchained]"
  foreach name $unchained {
    puts $stream "  $name"
  }
  close $stream
  if {[llength $unchained] > 0} {
    error "scan: [llength $unchained] flops belong to no chained clock, see $report"
  }
}
