Run 9: the top's port strip, its clock trunk and its global route after the tree
================================================================================

All runs use the netlist of run 7 (commit 14b034c). From the clock tree on they use
slice views written from a slice that has its own tree, and a trial copy of the top's
constraints in which the rx inputs have no hold check (see the last section).

Port strip
----------

The placed top of run 7 overflowed by 131 tracks at global route, every one of them in the
south port strip on the line between lane 2's SRAM column and ``u_slice2`` (x 367.6 to
369.4 um, y 0 to 5 um). 232 nets had pins in the strip on both sides of that line, of three
kinds:

* lane 6's rx drivers, which the placer pulled towards the landing buffers at the slice's end
  of the column and up to 12 um past it, under ``u_slice2``, while the pin placer had packed
  their ports one track apart into the column's eastern half (65 nets);
* ``u_slice6``'s ready and refusal outputs, whose repair buffers stood in the strip under
  ``u_slice2`` (58 nets);
* the slices' scan wires from the ports beside ``core_clk``, whose repair buffers also stood
  in the strip under the east slices (about 110 nets).

The far row's rx ports are now spread evenly over the whole SRAM column, in the pin placer's
order, and each rx driver is put on a legal site right above its port, the ten strip rows
taking the drivers in turn. The north row's ready and refusal outputs get a driver in the
spine right above their column, as the placement outputs of the south row already had, and
repair leaves their long wires alone.

.. image:: pdu_place_congestion_run7.png
   :width: 420

.. image:: pdu_place_congestion_run9.png
   :width: 420

The pictures mark every gcell edge over capacity at the placement stage's global route,
before and after, enlarged so that single edges show.

================================ ====================== ====================== ======================
Placement, slow corner           run 7                  run 8, run 7's views   run 8, treed views
================================ ====================== ====================== ======================
Overflow                         131 tracks, 131 edges  5 tracks, 5 edges      2 tracks, 2 edges
Strip nets across x = 368.2 um   232                    not counted            120 (scan wires)
Tightest area                    (368.2, 5.7) um, 152%  (131.1, 205.2) um,     (122.0, 184.7) um,
                                                        120%                   123%
Die above 100%                   1.8%                   1.5%                   1.8%
core_clk WNS                     -720.6 ps              -645.6 ps              -399.2 ps
================================ ====================== ====================== ======================

The edges left have a capacity of 0 and carry one wire each, where the west pair channel
meets the slices' edges. The tightest area has moved from the strip into that channel, next
to the spine, which is the subject of the last section but one. The treed views change the
slice's timing arcs, so the last column's slack is not comparable with the others.

Clock trunk
-----------

The planned trunk had not run on the full top before. On the committed slice views it cannot
mean anything: they are written from the placed slice, so a slice's ``core_clk`` pin loads
the top with 2,458 fF and adds no insertion, and the slice pins came 1,505 to 1,628 ps after
the port. With views written from the slice's tree (insertion 220 to 277 ps at the slow
corner, 5.5 fF at the pin) the first run showed the following.

* Regional gates were clocked 83 to 85 ps after the port.
* A slice's SRAMs hung on a tree that the tree builder grew from a tap at the gate. No buffer
  can stand in the 2 um gap where the SRAM clock pins face the slice, and the builder laid up
  to 1,262 um of wire for four pins. Lanes 4 and 7 clocked their SRAMs 80 ps after their
  registers.
* The balance step lifts every region to one mean that also keeps the SRAM lead, so every
  region ended between 718 and 851 ps.
* The tag unit's leaf gates were not handed to the tree builder, and their registers saw
  132 ps of slew. The ungated branch's first wire ran 200 um without a repeater (211 ps of
  slew, 101 ps of skew).

We changed the trunk as follows.

* Each slice's SRAMs are clocked through two chains of strong buffers from the gate, every
  stage on rows, one to the column's end in the spine and one along a port strip to its other
  end. Each SRAM pin gets its own buffer at the nearer end, and the balance step sets each
  pin's lead on that buffer. Earlier tries had one buffer for all four pins (300 to 600 ps of
  slew) and a feed over the column without repeaters, which came late at the fast corner and
  left the SRAMs' data inputs to hold repair.
* The leaf gates get their trees first, in a call of their own, so that the regions' trees are
  balanced against them (tag unit skew 3.5 ps, against 78 ps in one call).
* Tree buffers stand at most 100 um apart.

Trunk report, slow corner, ps from the ``core_clk`` port (``3_cts_trunk_built.rpt``):

================================ ============== ============== ============== ==============
Figure                           limit          first run      interim [#]_   run 8
================================ ============== ============== ============== ==============
Regional gate clock pins         180            82.6 to 84.4   82.8 to 84.9   82.8 to 84.9
Register arrivals                640            718.6 to 851.2 694.6 to 754.7 787.5 to 914.1
Largest skew in a region         60             132.7          58.7           126.6
Skew across the hierarchy        120            132.7          60.1           126.6
cfg_clk registers                core window    727.8 to 732.9 727.6 to 732.1 809.4 to 812.1
SRAM lead                        60 to 80       56.0 to 78.6   60.5 to 88.0   60.9 to 75.0
rx trees, last register          640            237.6 to 458.3 237.0 to 457.3 236.8 to 441.4
rx trees, spread                 60             28.5           28.5           28.5
Largest clock pin slew in a      60             49 to 133      43 to 224      44 to 503
slice's or the tag region
================================ ============== ============== ============== ==============

.. [#] A run with each column's far pair of SRAMs fed over the column, whose SRAMs came late
   at the fast corner.

Lines from the final report::

    region      sinks   late min  late mean   late max  late skew  early min       slew
    slice7          1      811.1      811.1      811.1        0.0      block      215.8  over 640  over 60
    ungated       158      787.5      802.3      914.1      126.6      381.2       30.4  over 640  over 60
    skew across the hierarchy: 126.6 ps  over 120
    slice4          4        732.5        745.2         71.2

The trunk does not meet 640 ps. Before balancing, the far lanes' slice pins arrive at about
460 ps on placement estimates, and the balance step, which times on global routes, reads the
same branches about 70 ps later. With the slice's own insertion of 220 to 257 ps, a pin would
have to arrive by about 400 ps. In the final run the north lanes' second SRAM chain (about
750 um, up the centre column and along the north strip) lifted every region by a further
100 ps, since the balance step keeps the SRAM lead by delaying the registers. The middle
SRAMs of each column (``u_pool_hi``) see about 200 ps of slew, because their clock pins lie
93 to 96 um along the gap from the nearest row. The ungated branch's result changes with the
placement: 58.7 ps of skew in one run, 116.7 and 126.6 ps in the next two, with 483 ps of
slew at one of its tree buffers (``clkbuf_3_1_0_trunk_ungated39884/A``).

In the final run, hold repair after the tree put about 3,000 of its 5,349 buffers on the
slices' outputs into the SRAMs' data inputs. Those buffers cannot stand beside the pins, in
the gap, and end up at the gap's ends.

Global route after the tree
---------------------------

With the stage's 25% hold-back on M2 to M7, global routing stopped with congestion
(GRT-0116): 5,069 vertical entries in the two pair channels next to the spine, up to 119% of
what detailed routing can fill at (133.4, 223.4) um.

The 12 um channel carries every control wire of its two slices from the middle of their edges
to the spine, and no wire can leave it on the way: a slice blocks M1 to M6 and leaves only
vertical M7, so no wire turns over a slice, and the SRAM columns stand on the slices' far
sides, not beside the channel, so the note in the specification (Floorplan, Crossings) that
some of these nets use M7 over the neighbouring SRAM columns cannot hold. Its 540 nets at
70% of the channel's M3, M5 and M7 leave no room for supply straps, clock branches or the
buffers that repair puts there. With
no hold-back on the vertical layers the overflow of the same layout fell to 46 tracks, all
horizontal, but the channel still read 123% of what detailed routing can fill at
(122.0, 193.8) um.

A trial with 15 um channels (die 592.9 um wide, aspect 1.174) shows the size of the gap. With
the stage's 25% hold-back, global routing of the placed top gave:

=============================== ====================== ======================
Placement, 25% hold-back        12 um channels         15 um channels
=============================== ====================== ======================
Congestion, final report        19,099 (8,022 entries) 18 (all with free
                                                       tracks)
Tightest area                   125% at (132.2, 182.4) 102% at (131.1, 225.7)
Die above 100%                  1.0%                   0.0%
=============================== ====================== ======================

Trial routes of the 12 um layout with no hold-back on the vertical layers went further, and each stopped at the
gaps between the slices and their SRAM columns:

* after the interim tree, global routing passed (5 edges short of tracks), and repair
  at global route read a worst setup slack of -731.7 ps (``u_slice2/core_clk`` to
  ``u_events.ev_data[26]``) and added 1,525 hold buffers, after which the incremental route
  stopped (GRT-0232) at up to 480% near (368.2, 5.7) um, where 234 hold buffers for
  ``u_pool_lo2``'s data inputs stood at the bottom of the gap;
* after the final tree, with 5,349 hold buffers from the tree stage, the first global route
  stopped (GRT-0116) at up to 255% near (215.5, 495.9) um, the top of lane 5's gap.

.. image:: pdu_route_congestion_run9.png
   :width: 420

The timing is far from the period, so no run went on to detailed routing. The worst paths
after the tree's repair, slow corner, placement estimates, by kind (end points and worst
slack):

=============================================================== ======= ============
Kind                                                            Ends    Worst (ps)
=============================================================== ======= ============
Tag table read data to the slices (``tag_resp_addr``, ``_len``, 775     -679.6
``_hit``)
``pl_ready`` port into the slices                               8       -642.5
Register file ``host_req`` into the slices                      8       -553.9
Slices' tag requests into the tag table's address               33      -538.4
Core reset synchronizer to the slices                           8       -458.9
Slices' ``gate_busy`` into the gate controller                  12      -426.8
Slices' events into the event queue (``ev_valid``, ``ev_data``) 2,064   -403.6
Slices' placement outputs to the ``pl`` ports                   1,532   -389.1
Wake synchronizer to the regional gates' enables                7       -357.5
Write pointer synchronizers to the slices                       32      -269.5
SRAM read data into the slices (``pool_rdata``, ``ctx_rdata``)  184     -237.5
Event queue to the ``ev_data`` port                             128     -133.9
=============================================================== ======= ============

These paths carry the 790 to 810 ps of clock that every register of the final tree sees, so
each top-level path that starts or ends at a port or a slice pin also pays for the trunk.

The layout after the tree is shown in run 10's record (``pdu_cts.png``).

What failed or went unchecked
-----------------------------

* The top's global route after the tree overflows in the pair channels with the committed
  settings, so R10 is not met. The 15 um channel was tried at placement only.
* No trunk figure meets 640 ps, and the final run misses the region and hierarchy skews and
  the clock slew at the slices' SRAM pins.
* Hold: with the committed constraints, about 1,300 rx inputs into the slices miss hold by up
  to 126 ps at the fast corner, since their least input delay of 0 does not cover the
  slice's own rx insertion, and hold repair stops at its buffer limit (RSZ-0060). The runs
  from the tree on used a copy of the constraints without that check.
* The slice views that the top reads are still written from the placed slice. The trunk
  figures here rest on views written from one trial tree of the slice.
* Detailed routing, the finish stage and the GDS were not reached. Hold at the fast corner
  was repaired, not checked after a route.
* The floorplan and scan check passed on the final placement. Equivalence was not rerun.
