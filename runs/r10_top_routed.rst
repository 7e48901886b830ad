Run 15: the top routes, with violations
=======================================

The slice's event port now sends four 32-bit words, the south row's placement channels pass a
two-entry relay at the north edge, and lane-pair register stages carry the core reset, the
gated rx resets and the fence. Run 15 is the top on that RTL (19,154 synthesized cells) with
the slice views of a routed slice of the same RTL, six threads, the scripts of commit fc9f2f2
before its last two floorplan fixes. The runs before it on the way are in the table.

Global route
------------

The pair channels no longer overflow. After the tree and after repair at global route, 4 gcell
edges are over the adjusted capacity, each with free tracks, all in the north port strip. The
trial of run 13 (event data cut to 32 bits) had predicted this.

Causes found on the way
-----------------------

* The relays run on their slice's gated clock and hung straight on the regional gate's output,
  with no tree of their own (4.4 to 5.8 ns of clock slew). The trunk then padded every region up
  to the relays' late mean, which put all registers near 5.6 ns and read -5,082 ps on the gate
  controller's enables. The relays now get taps and trees of their own, balanced at the fast
  corner.
* In the spine, a relay missed ``pl_ready`` by up to -299 ps. At the north edge it met at
  placement. Its head is now shown through a multiplexer, so ``pl_ready`` reaches five flops.
* The pointer synchronizers stood in the spine, about 360 um from the south slices (-150 ps),
  and now stand beside each lane pair.
* The top's flow repaired hold in the functional mode only. With the shift scenes in, shift
  hold read -155 ps on the ``rx_refuse`` outputs before repair.
* Repair at global route buffered the trunk's side chains (relay 1's clock came 440 ps late),
  because only the trunk cells were closed to it. Their nets are now closed too.
* Detailed routing left 368 violations: 311 between the last M5 supply strap pair (at x 605.88
  on a 605.95 um die) and the east ports' M4 pins, 24 between stacked SRAMs whose wide M4
  obstructions stood 48 nm apart (72 nm needed), and 4 near the north pins of lane 0. The centre
  column now widens until the last strap pair is 1 um inside the east edge, and stacked SRAMs
  stand 96 nm apart. A floorplan with both fixes has been checked, not yet routed.

====== ============================================ ========== ========== ========= =========== ======
Run    Change                                       WNS (ps)   TNS (ns)   Hold (ps) Overflow    Wall
====== ============================================ ========== ========== ========= =========== ======
P0     new RTL, committed flow, placement           -139.9     -162.9     +43.7     3 tracks    93 s
P3     relays at the north edge, synchronizers      +15.6      0          +40.8     3 tracks    114 s
       beside the lane pairs
C6     tree with relay trees and shift scenes       -77.0      -58.5      -27.5     -           380 s
T2     new slice views, pins spread, gate -150      -432 (GR)  -236 (GR)  -321 (GR) 4 edges     28 min
T3     trunk nets closed to repair                  -102.7     -          -39.1     -           6 min
T3     global route                                 -173.8     -63.2      -96.2     4 edges     5 min
T3b    detailed route, gate -250                    368 violations (DRC); the ECO stops on 34          5 min
                                                    shorts (RCX-0577)
====== ============================================ ========== ========== ========= =========== ======

Open
----

* No final layout or GDS of the top. The floorplan fixes above wait for a routed run.
* Setup at global route: the relays' ``pl_ready`` (-174 ps) and outputs (-172 ps, the head
  multiplexer's select fans out to 352 multiplexers through three buffer levels), the west tag
  answer into slices 4 and 5 (-165 ps), ``ev_ready`` (-164 ps). Hold: the pointer synchronizers'
  first stages in shift mode (-96 ps). Repair at global route adds about 15,000 buffers and
  leaves setup worse than after the tree.
* The relays' clock leg is mostly wire, so it scales from slow to fast by 0.78 against 0.51 for
  the reference branch, and the ``pl_ready`` window still cannot hold setup and hold together.
* Hold repair pads ends that met hold by 12 to 34 ps before it (cause not found).
* In the picture (``pdu_route_run15.png``, the routed database) the north half of the centre
  column holds no cells.

A trial detailed route of the C6 layout's global route took 80 s at eight threads and left 36
violations (end-of-line rules at the north pins, spacing at the SRAM pins), which the pin
spreading and the SRAM gap addressed.
