===========================
Mainsheet-PDU integration
===========================

Mainsheet-PDU sits between the NIC's TCP receive engine, which feeds its eight ``rxN_`` segment
ports from the south, and the DMA engine, which takes its eight ``plN_`` placement channels to
the north. Events and the AXI4-Lite register port face east towards the host interface. These
notes list what the neighbouring blocks and the chip must provide. Port and register details
are in the interface description.

Clocks
======

=========== ==================================== ========== ==================================================
Clock       Source                               Period     Notes
=========== ==================================== ========== ==================================================
core_clk    NIC PLL                              709 ps     enters mid-south, feeds the block's own trunk
rx_clkN     TCP receive engine, one per slice    2.56 ns    asynchronous to every other clock, 390.625 MHz
                                                            for 100 Gb/s over 256 bits
scan_clk    tester                               5 ns       shift mode only
cfg_clk     made inside from core_clk            1.418 ns   not a port
=========== ==================================== ========== ==================================================

The block builds its own core_clk trunk from the pin, with flops at most 640 ps after it. The
chip's clock tree ends at the ``core_clk`` pin and balances against the insertion delay given in
the block's Liberty view. Each rx_clkN tree is built inside the block as well.

The AXI4-Lite port runs on cfg_clk, which is core_clk divided by two inside the block. The host's
AXI master runs on core_clk and uses ``cfg_phase`` to find the cfg_clk edges. ``cfg_phase`` is
high in the core_clk cycle that ends on a cfg_clk rising edge. The master samples the block's
``s_axi_`` outputs, and changes its own ``s_axi_`` outputs, only at core_clk edges that end a
cycle with ``cfg_phase`` high. While a cfg reset holds the divider, ``cfg_phase`` stays low and
the port takes no transfer.

Resets
======

All resets are active low and may be asserted and released at any time, alone or together,
relative to any clock. The block synchronizes each one. The clocks that a reset needs must run
while it is asserted and until the block is ready again.

============ ==================== ============================== ===========================================
Reset        Minimum low time     Clocks needed                  Ready again
============ ==================== ============================== ===========================================
core_rst_n   20 core_clk cycles   core_clk, every rx_clkN        within 2,100 core cycles of release
             (14.18 ns)                                          (STATUS[1] reads 1)
cfg_rst_n    16 core_clk cycles   core_clk                       two cfg_clk cycles after the divider
                                                                 restarts
rx_rst_nN    4 rx_clkN cycles     rx_clkN, core_clk              ``rxN_ready`` within 8 rx_clk cycles of
                                                                 release once the slice's pipeline is
                                                                 empty
============ ==================== ============================== ===========================================

A core reset takes every ``rxN_ready`` low within 13.35 ns of the pin falling, and its minimum low
time covers that with one core cycle of margin.

At power-up we expect every clock running, every reset asserted for at least its minimum
length, and then the releases in any order. The host then waits for STATUS[1] (all sweeps done)
before it writes a tag or a slice window register. A slice is set up in this order:

#. RING_BASE_LO, RING_BASE_HI and RING_SLOTS_LOG2 of the slice,
#. for each connection, CTX_CONN, CTX_SEQ and CTX_FLAGS, then CTX_CMD = 1 (open),
#. for each command, the tag entry, before any data PDU of that command can arrive.

A core reset alone closes every connection, clears the tag table, the event queue, the counters
and every slice's ring registers, so the host must repeat the whole set-up. The AXI port keeps
working during a core reset, and STATUS can be read. A cfg reset alone leaves traffic running
and returns only the global registers to their defaults. An rx reset of slice N aborts the
segment that the slice was processing and discards the beats in its FIFO, as the TCP engine's
duties below describe.

Port budgets
============

Budgets count from the mean clock arrival at the block's ports. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External
     - Left inside the block
     - Period
   * - ``rxN_`` inputs and ready output
     - rx_clkN
     - 1.15 ns
     - 1.41 ns
     - 2.56 ns
   * - ``plN_`` outputs and ready input
     - core_clk
     - 355 ps
     - 354 ps
     - 709 ps
   * - ``ev_`` outputs and ready input
     - core_clk
     - 320 ps
     - 389 ps
     - 709 ps
   * - ``s_axi_`` inputs and outputs
     - cfg_clk
     - 570 ps
     - 848 ps
     - 1.418 ns
   * - ``cfg_phase``
     - core_clk
     - 570 ps
     - 139 ps
     - 709 ps

Because ``pl_ready`` and ``ev_ready`` arrive late, the block takes each into the load enable of a
two-entry register stage and nowhere else. For ``pl0_`` to ``pl3_`` that stage is the lane's relay,
and for ``pl4_`` to ``pl7_`` it is the slice's own output buffer.
``ev_valid``, ``ev_data`` and ``cfg_phase`` are registers at the east edge, and ``cfg_phase``'s
139 ps leave room for little more than the register's clock-to-Q and the pin buffer.

Pin sides
=========

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
   * - ``rxN_``, ``rx_clkN``, ``rx_rst_nN``
     - south, under lane N
   * - ``core_clk``, ``core_rst_n``
     - south, at the middle
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, on either side of ``core_clk``
   * - ``plN_``
     - north, above lane N
   * - ``ev_``, ``s_axi_``, ``cfg_phase``, ``cfg_rst_n``
     - east

Lanes are numbered from west to east, and lane N holds slice N in the south row and slice N+4
in the north row. Slices 0 to 3 take their segments from the south edge directly, and slices 4 to
7 receive theirs across the south row. Placements of slices 4 to 7 leave at the north edge
directly, and those of slices 0 to 3 cross the north row through a register stage in the spine,
which adds one core cycle to their header-to-placement latency.

Duties of the DMA engine
========================

The block sends a DONE or CTRL event only after the handshake at ``plN`` of the last placement
write that the event reports, also where the write passed the register stage of lanes 0 to 3. The
host reads the buffer or ring slot as soon as it sees the event, so the DMA engine must make
every placement write accepted on ``plN`` visible in host memory before any event that leaves
``ev_`` after that write's handshake becomes visible to the host. Writes of one channel must
reach memory in the order of their handshakes, because the event follows only the PDU's last
write and relies on the earlier ones being visible by then. Writes of different channels need no
order between them.

``plN_ready`` may be held low for any time. A channel that stays not ready stalls its slice, and
through the FIFO its rx port, but no other slice.

Duties of the TCP receive engine
================================

The engine delivers the payload of each connection's TCP stream in segments of at most 65,535
bytes, each segment as consecutive beats on the slice's ``rxN_`` port. It delivers bytes in
order where it can, and it may deliver a later segment before an earlier one.

* A refusal on ``rxN_refuse_`` reports bytes that the block did not take and that left the
  connection as it stood before them. They are a whole segment or, for reasons 3 and 8, the tail
  of a segment from a PDU's first byte, and the segment's earlier bytes were then taken. The
  engine keeps the refused bytes and delivers them again, in order, once every byte before them
  has been accepted. The bytes may come back cut into different segments.
* Bytes that the block has accepted must not be delivered again. A segment that overlaps
  accepted bytes is dropped with a NOT_PLACED event (reason 2), and any new bytes in it are lost.
* The engine sends segments only for connections that the host has opened. Segments for a
  closed connection are dropped and counted.
* After an rx reset of slice N, the block has dropped the segment in progress (an ABORTED event
  reports it) and every beat in its FIFO, without reporting the segments that were wholly in the
  FIFO. The segments that had left the FIFO are finished, and every refusal among them is
  reported before ``rxN_ready`` rises again. The engine must then deliver again every segment of
  that slice that it cannot show was processed, and the refused bytes as for any refusal. A
  refusal shows its segment processed up to the refused bytes. The expected sequence of a
  connection can be read back with a context read command. When the aborted segment had completed a
  control PDU that waited at its start, the second delivery skips that PDU's bytes, with no
  second ring write or CTRL event. Other PDUs that the segment completed before the abort are
  completed again, so their DONE events repeat and a control PDU that began and ended in the
  segment is written to a new slot with a CTRL event of its own.

Duties of the host
==================

* Register a command's tag entry before any data PDU of that command can arrive.
* Reuse a buffer only after the tag write that invalidates or replaces its entry has completed
  (TAG_CMD busy clear). No placement write authorised by the old entry comes after that.
* Read a ring slot only after its CTRL event, and release slots in order by advancing RING_CONS
  once their PDUs have been read. Every slot taken gets exactly one CTRL event. A slot whose
  event has the cut flag holds no PDU and is released without being read, and a close or open of
  a connection, or an rx reset, can give such an event for a slot ahead of slots that have
  already completed. A full ring stalls the slice, and through the FIFO its rx port, while every
  PDU that holds a slot can complete. A control PDU that would wait on
  a PDU that needs a later segment is refused instead, and the TCP engine delivers it again.
* Set a slice's ring registers before opening its first connection, and leave them unchanged
  while any connection of the slice is open.
* Keep taking events. A full event queue stalls every slice that has an event to send.

Scan
====

The block is full scan with 118 chains, brought out on ``scan_in[117:0]`` and ``scan_out[117:0]`` at
the south edge. Chains ``[14N+13:14N]`` belong to slice N, where the two lowest are on its rx_clk
and the other twelve on core_clk. Chains 112 to 115 and 117 are the top's core_clk flops and chain
116 its cfg_clk flops. Every chain holds at most 1,500 flops and lies in one clock domain.

Shift mode needs ``test_mode`` and ``scan_en`` high and scan_clk at 5 ns or slower. The scan muxes
at the clock roots then give scan_clk to every register, and every clock gate passes it.

Power
=====

The block's supplies come in on M8 and M9, which carry the top's grid down to the slices' M6
straps and to M5 straps over the SRAMs. Static IR drop is budgeted at 1.5% inside the top and
0.5% inside a slice. Each of the 35 SRAM macros is budgeted at 3 mW, 105 mW in all. These SRAM
figures rest on the kit's typical-only models and are estimates.

Hand-off views
==============

``make handoff`` builds the views of both levels, the slice (``pdu_slice``) and the top (``pdu``),
from their final databases into ``build/handoff/<level>/``. Every file is named after its level.
Make rebuilds a view only when the database, script or constraint file that it comes from has
changed, and none of the views is committed.

The slice's LEF and Liberty views are the files that the top was placed and signed off with. The
top's views are written in the same way, one corner a session, and read the slice's view of that
corner. Before a Liberty view is copied, the timer reads it back and its pins are compared bit by
bit with the ports of the level's netlist. A missing or extra pin, or a pin of the other
direction, stops the build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Use
     - Limits
   * - GDS
     - ``<level>.gds``
     - finish stage (GDS merge), copied
     - the drawn layout for the chip's merge and its rule checks; the top's contains the eight
       slices
     - the kit has no drawn layout for the SRAMs, which keep only their LEF outline and pins
   * - LEF
     - ``<level>.lef``
     - views stage, slow session (``views.tcl``)
     - placement and routing above the level: the outline (slice 89.424 x 220.86 um, top
       607.296 x 523.2 um), the signal pins on M4 and M5, and the supply pins on M6 (slice) or
       M9 (top)
     - every layer that the level uses is blocked over the whole outline (M1 to M6 in the slice,
       M1 to M9 in the top, with the threshold implants), so nothing is routed across the block;
       the pins carry no antenna data
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - views stage, one corner a session (``views.tcl``)
     - timing at the ports of the routed level in the functional mode: setup and hold of the
       inputs, clock to output with the level's own clock tree (the insertion delay that the
       chip's tree balances against), pin capacitances and limits; the top's model times the
       slices through their own models
     - written from the functional constraints without the driving cells, so the shift mode is
       not modelled; exceptions given with -through or -to are left out, so the model is tighter
       than the constraints there (at the top, the two core periods from the rx reset pins into
       core_clk become one); cfg_clk is made inside the top, so the ``s_axi_`` ports are timed
       against core_clk; paths through an SRAM rest on the kit's typical-only SRAM model with the
       10% derate at every corner, so their figures are estimates; no power data
   * - Netlist
     - ``<level>.v``
     - hand-off stage, from the final database (``handoff.tcl``)
     - flat routed netlist for timing, gate-level simulation and equivalence; the top keeps each
       slice as a ``pdu_slice`` instance and each SRAM as a macro
     - fillers and taps are left out, because they have no timing view; the netlist has no supply
       connections, so it does not serve LVS
   * - SPEF
     - ``<level>.spef``
     - finish stage, copied
     - parasitics of the level's own nets, from one extraction with the kit's rules, which the
       flow reads at every corner
     - one file for all corners; the top's file ends at the slice pins, so flat timing also reads
       the slice's file once for each of the eight slices
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - hand-off stage, from the final database and the committed constraints (``handoff.tcl``)
     - the constraints as the timer applied them, in plain SDC: every port budget names its
       reference register, so the file needs neither the sign-off command's SDC script nor a clock tree variable
     - the reference registers were picked with the slow and fast corners loaded, as in the
       finish stage, while sign-off picks them again at each corner, so port paths can differ
       from sign-off's figures by a few ps; driving cells name no library, so that each corner
       takes its own ``BUFx4_ASAP7_75t_R``
   * - Database
     - ``<level>.odb``
     - finish stage, copied
     - the router's own database of the final layout, for ECOs
     - only the router reads it; other layout tools take the DEF
   * - DEF
     - ``<level>.def``
     - finish stage, copied
     - the final layout for other layout tools
     - the top's DEF needs the slice's LEF and the SRAMs' LEF beside the kit's

With them go a trunk report of regional gate latency and per-region skew for core_clk and
cfg_clk, and the ratio of idle to full-load standard-cell power from the testbench's workload.
The trunk check writes the report for each level and corner (``make check-trunk``, in
``build/checks/trunk/<level>/func/<corner>/report.txt``), and the power ratio check gives the
ratio at the typical corner (2.3% on the layout of run 68).

Open items
==========

The top is not signed off, and integration should plan for these figures of the last routed
top (runs 68 and 71) until it is:

* ``pl_ready`` misses its 355 ps budget by up to 49 ps at the slow corner (``pl4_ready`` and
  ``pl2_ready``), and its hold at the fast corner by up to 44 ps (``pl1_ready``), against the
  mean clock arrival at the block's ports. The DMA engine should present these inputs 49 ps
  earlier than the budget and hold them 44 ps after the edge until the block closes.
* core_clk flops stand up to 742.6 ps after the core_clk pin at the slow corner, against the
  640 ps promised above, and the skew across the block is 155.9 ps. Paths from the chip into
  the block's registers are covered by the port budgets, which count from the mean arrival.
* Static IR drop inside the top is 1.61% on VDD and 1.58% on VSS against its 1.5% share, and
  with the slice's 0.21% the block stays within 2% on each rail.
* Slew exceeds the kit's limit at 99 pins of the block, most of them where the south row's
  placements cross the north slices. Four ``scan_in`` ports are among them, whose wires run
  some 500 um round the core_clk root, so scan data should be driven with a strong buffer.
* A header's last beat reaches its placement request within 18 core cycles, with no cycle to
  spare in the south row, and a header that starts after a PDU boundary in its segment's first
  piece can take longer under full tag contention.
