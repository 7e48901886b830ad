proc region_mean {region} {
  lassign [register_arrivals [dict get [trunk_heads] $region]] least mean most
  return $mean
}

proc sram_mean {region} {
  set times {}
  foreach iterm [dict get $::sram_pins $region] {
    lappend times [late_arrival $iterm]
  }
  return [mean $times]
}

proc divider_arrival {} {
  return [late_arrival [[divider_gate] findITerm CLK]]
}

# DIVIDER TAP
# The divider runs on an early tap, at the low end of its window, and its own branch
# makes up the rest below the cfg_clk mux.
route_trunk
set divider_tap [[ord::get_db_block] findInst trunk_divider]
add_delay [list [$divider_tap findITerm A]] [dbu_location {*}[inst_center $divider_tap]] \
  [lindex $divider_latency 0] divider_arrival
if {[divider_arrival] > [lindex $divider_latency 1]} {
  error "trunk: the divider's clock arrives at [format %.1f [divider_arrival]] ps, after its window"
}

# SIDE BRANCHES
# A slice region's side tap and its slice pin are brought to one early arrival at the fast
# corner first, the earlier of the two padded, so that the region's mean stands for both.
# The side branch is mostly wire, which speeds up less than cells at the fast corner, and
# the slice's pl outputs into the relay are timed for hold there. At the slow corner the
# side branch then comes up to 20 ps before the slice.
proc side_early {tap} {
  set times {}
  foreach iterm [register_sinks [output_net $tap]] {
    lappend times [early_arrival $iterm]
  }
  return [mean $times]
}

proc slice_early {lane} {
  set pin [[[ord::get_db_block] findInst u_slice$lane] findITerm core_clk]
  return [expr {[early_arrival $pin] + [block_insertion $pin min_clock_tree_path fast]}]
}

dict for {region tap} $side_taps {
  regexp {^slice(\d+)$} $region -> lane
  set pin_arrival [slice_early $lane]
  set side_arrival [side_early $tap]
  if {$side_arrival < $pin_arrival} {
    add_delay [list [$tap findITerm A]] [dbu_location {*}[inst_center $tap]] $pin_arrival \
      [list side_early $tap]
  } else {
    set pin [[[ord::get_db_block] findInst u_slice$lane] findITerm core_clk]
    set pin_buffer [driver_inst [$pin getNet]]
    add_delay [list [$pin_buffer findITerm A]] [dbu_location {*}[inst_center $pin_buffer]] \
      $side_arrival [list slice_early $lane]
  }
  set pin [[[ord::get_db_block] findInst u_slice$lane] findITerm core_clk]
  lassign [register_arrivals [output_net $tap]] least side_late most
  puts [format "trunk: region %s, fast corner slice %.1f ps, side %.1f ps; slow corner slice %.1f ps, side %.1f ps" \
    $region [slice_early $lane] [side_early $tap] [sink_arrival $pin] $side_late]
}

# REGIONS
# Every region's registers go to one common mean, that of the latest region. The delay
# goes in front of the register tree alone, so that the gates and the SRAM taps keep their
# early clock. An SRAM tree too slow to lead its registers is reported below, not made up
# for by delaying every region. Chains placed late crowd those placed before and slow
# them, so a second pass pads again. The common mean stays where it was set: raised to
# whichever region read late after the first pass, it had cost every region some 40 ps.
lassign $sram_lead lead_least lead_most
set lead_goal [expr {($lead_least + $lead_most) / 2.0}]
set common 0
foreach region [dict keys [trunk_heads]] {
  set common [expr {max($common, [region_mean $region])}]
}
foreach pass {1 2} {
  dict for {region head} [trunk_heads] {
    set tap_ids {}
    if {[dict exists $sram_taps $region]} {
      set tap_ids [lmap tap [dict get $sram_taps $region] {$tap getId}]
    }
    set register_side {}
    foreach iterm [input_iterms $head] {
      if {[[$iterm getInst] getId] ni $tap_ids} {
        lappend register_side $iterm
      }
    }
    set location [dbu_location {*}[inst_center [[lindex $register_side 0] getInst]]]
    add_delay $register_side $location $common [list region_mean $region]
  }
}

# SRAM LEAD
# A slice's SRAM pins are set one by one on their own buffers, the tag table's as a group.
dict for {region taps} $sram_taps {
  set goal [expr {[region_mean $region] - $lead_goal}]
  if {[dict exists $sram_drivers $region]} {
    foreach driver [dict get $sram_drivers $region] {
      set pin [lindex [input_iterms [output_net $driver]] 0]
      add_delay [list [$driver findITerm A]] [dbu_location {*}[inst_center $driver]] $goal \
        [list late_arrival $pin]
    }
  } else {
    set tap [lindex $taps 0]
    add_delay [list [$tap findITerm A]] [dbu_location {*}[inst_center $tap]] $goal \
      [list sram_mean $region]
  }
  set lead [expr {[region_mean $region] - [sram_mean $region]}]
  if {$lead < $lead_least || $lead > $lead_most} {
    puts "trunk: the SRAMs of region $region lead its registers by [format %.1f $lead] ps"
  }
}
