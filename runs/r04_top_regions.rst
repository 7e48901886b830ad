Run 4: the top's units held in their regions
============================================

The top's units were meant to sit in regions of the center column, but the regions held nothing:
the scan swap replaces every flop with a new instance that belongs to no region, and the flat
netlist gave the gates made-up names. Synthesis now keeps the units as borders and writes their
path in front of every gate name, the placement stage returns the swapped flops to their regions,
and each lane wire that crosses the other row's slice (the south row's ``pl`` wires, the north
row's ``rx`` wires) gets a strong buffer in the spine or the port strip, since repair had left its
buffers at the two ends and the wires doubled back. Setup repair now runs at the top's placement.

========== ======================= =======================
Group      before, WNS / TNS       after, WNS / TNS
========== ======================= =======================
core_clk   -1,567 ps / -2,221 ns   -547 ps / -293 ns
cfg_clk    -756 ps / -56 ns        -102 ps / -7 ns
rx_clk4-7  +3 to +12 ps            +177 to +181 ps
========== ======================= =======================

Global-route overflow rose from 20 to 93 gcell edges, all in the south port strip under lane 2,
where the rx drivers spill sideways. The paths that layout alone could not close were then:
the slices' host read data into the register file, the host address and data into the slices,
``ev_ready`` into the event store, ``gate_open`` to all slices, and the scan ports in functional
mode. Run 5 changed the RTL and constraints for those.

Run 5 (commit 5379ff5) drove the host bus a cfg cycle ahead of ``host_req`` and sampled
``host_rdata`` a cfg edge after ``host_ack``, each with a two-cycle constraint whose premise an RTL
assertion checks, put a one-event spare beside the east port so that ``ev_ready`` reaches only two
registers, registered ``gate_open`` at each slice, and stopped timing the scan ports in func mode.
cfg_clk then missed by 5 ps. core_clk read -635 ps on the tag requests from the slices into the
tag unit, which had moved with the slice's new placement; that path is the next work, with the
event queue's data path from the west lanes (-317 ps).

Not checked: equivalence of the hierarchical netlist, hold at the fast corner, the clock trunk.
