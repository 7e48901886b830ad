# SRAM SIDE
# Each ctx_ and pool_ pin sits on the M4 track of the SRAM pin it drives or reads, as the
# column stands beside the slice in the top, so those wires run straight across the gap.
# Address and controls serve both macros of a pair and sit at the first one.
set block [ord::get_db_block]
set pin_length 0.2
set pin_width 0.024
set macro_y 0
set placed 0
foreach {wrapper master_name prefix first width} $sram_column {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^wd_in\[(\d+)\]$} $name -> bit]} {
      set port "${prefix}_wdata\[[expr {$first + $bit}]\]"
    } elseif {[regexp {^rd_out\[(\d+)\]$} $name -> bit]} {
      set port "${prefix}_rdata\[[expr {$first + $bit}]\]"
    } elseif {$first == 0 && [regexp {^addr_in(\[\d+\])$} $name -> index]} {
      set port "${prefix}_addr$index"
    } elseif {$first == 0 && $name in {ce_in we_in}} {
      set port "${prefix}_[string range $name 0 1]"
    } else {
      continue
    }
    set box [$mterm getBBox]
    set y [expr {$macro_y + ([$box yMin] + [$box yMax]) / 2}]
    place_pin -pin_name $port -layer M4 -location [list 0 [ord::dbu_to_microns $y]] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    incr placed
  }
  set macro_y [expr {$macro_y + [$master getHeight]}]
}
set expected [llength [get_ports {ctx_* pool_*}]]
if {$placed != $expected} {
  error "pins: $placed of $expected SRAM side pins placed"
}

# OTHER SIDES
# Rows are not mirrored in the top, so the channel side keeps its pins around the middle,
# where the spine is as close from the south row as from the north one. They spread over
# the middle 60% of the edge, so the gcells along it are not crowded with pins.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set channel_low [expr {round(0.2 * $die_height)}]
set channel_high [expr {round(0.8 * $die_height)}]

set_io_pin_constraint -region bottom:* -pin_names [port_names {rx_* rx_clk rx_rst_n}]
set_io_pin_constraint -region top:* -pin_names [port_names {pl_*}]
set_io_pin_constraint -region right:$channel_low-$channel_high -pin_names \
  [port_names {tag_* ev_* host_* gate_* core_clk core_rst_n test_mode scan_*}]

# The tag response's valid enables the cache's clock gates and the landing registers, beside
# its address and length bits. Placed alone, it stood 50 um south of them, and its wire took
# two repair inverters ahead of the gates' enables. The response pins are kept as one group,
# set once because the database keeps it for the second pin placement.
if {![llength [$block getBTermGroups]]} {
  set_io_pin_constraint -group -pin_names [port_names {tag_resp tag_resp_hit tag_resp_addr* tag_resp_len*}]
}

# One layer in each direction, because a mirrored copy in the top can only be shifted
# onto the tracks of one layer per direction.
place_pins -hor_layers M4 -ver_layers M5
