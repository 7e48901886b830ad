Run 10: the top's clock trunk as planned chains, and the pair channels
=======================================================================

All runs use the top netlist synthesized from the top RTL in its state just before commit b68d582
(10,285 cells, 4,302 registers), one placement of it, and slice views written from the
routed slice (its final stage, with its own extraction), one corner a session, with the
slice's tree counted. From the clock tree on, the runs use a trial copy of the top's
constraints without the hold check on the rx inputs, as run 9 did.

Slice views
-----------

The slice's ``core_clk`` pin now loads the top with 3.6 fF, and its view carries the
slice's own tree:

============ ======================== ========================
Corner       latest register (ps)     earliest register (ps)
============ ======================== ========================
slow         235.6 to 273.1           178.8 to 216.9
typical      177.1 to 202.5           134.3 to 160.1
fast         144.8 to 162.4           108.7 to 126.6
============ ======================== ========================

The ranges run over the slew at the pin, from 0 to 318 ps. With the 12 to 14 ps of slew
that the new branches give, the latest register sits 239 ps behind the pin at the slow
corner. The slice's tree alone does not break 640 ps. Before balancing, the north slices'
pins arrive at 339 to 371 ps on global routes, so their registers sit at 578 to 610 ps, and
after balancing every ``core_clk`` register lies between 597 and 630 ps. That leaves 10 ps
at the latest register, and 26 ps at the slices, for what detailed routing adds to the
trunk. To keep 60 ps there, the slice's tree would have to shrink by 35 to 50 ps.

The slice's own spread (57 ps between its earliest and latest register at the slow corner)
nearly fills the 60 ps allowed in a region. The trunk report counts a slice at its latest
register only.

Where the trunk's time went
---------------------------

We traced every stage from the port to each slice's clock pin in run 9's tree
(``core_clk`` late arrival, slow corner, placement estimates). Slice 5, which the balance
step left alone, shows the pattern::

    driver                            cell        at        out  load   slew   len
    u_clocking.u_mux_core.u_select    AO22x2_R    293,8     46.0  46.3  29.5     4
    trunk_root                        BUFx16f_L   294,4     79.8  85.1  34.9    25
    u_clocking.u_gate_slice5.u_icg    ICGx4_R     290,8    157.5 177.8 118.5   133
    clkbuf_0__13181_                  BUFx16f_L   253,102  219.7 229.9  38.1    96
    clkbuf_1_0_0__13181_              BUFx12f_L   255,195  257.3 263.3  25.8    63
    clkbuf_2_0_0__13181_              BUFx12f_L   224,227  289.8 301.5  43.0    99
    clkbuf_3_0__f__13181_             BUFx12f_L   131,233  330.2 339.4  34.6    89
    clkbuf_leaf_0__13181_             BUFx12f_L   131,321  366.5 393.1  83.8    81

* The root mux and the root buffer took 80 ps, and the gate 72 to 77 ps, because it drove
  133 um of wire to the first tree buffer on its own.
* The tree builder grew each slice's branch as a tree of one sink: stages of 60 to 100 um
  at 33 to 40 ps each, and a last wire of 80 um to the pin with 84 to 89 ps of slew.
* The south slices' branches went up the centre, along the spine and back down their
  channel, about 370 um, where the strip and the channel take 285 um.
* The north SRAM chains ran straight up from the gates through the tag table, and their
  buffers were thrown off it, so these chains came late and lifted every region by a
  further 100 ps in the balance step.
* The balance step timed on global routes, which read the long branches about 70 ps later
  than the trees stage did, and it raised its goal whenever a region came out late.

Wire alone is not the cost. A stage of 100 to 130 um on M6 and M7 takes 40 to 50 ps at the
slow corner on global routes, of which the buffer is 30 to 35 ps, so the 550 um from the
gates to a north slice cost about 230 ps whatever the spacing. In the north row's west
channel, where every wire of both slices runs, the last leg read 38 ps of wire and 117 ps
of slew on global routes against 15 ps on placement estimates.

Changes
-------

* The root mux and the regional gates take their low-Vt cells: the gates' clock pins moved
  from 83 to 85 ps to 73 to 75 ps, and their outputs from 135 to 157 ps to 107 to 113 ps.
* Each slice's branch is a planned chain of BUFx16f buffers at most 120 um apart, on
  routing layers M6 and M7 with a rule of double width and spacing, ending in a BUFx12f
  beside the pin in the pair channel. The south row runs along the south port strip and up
  its channel. The north row climbs the free rows beside the tag table (left of it for the
  west pair, right of it for the east pair), runs along the middle of the spine and up its
  channel, with one more buffer halfway up that leg.
* The SRAM chains take the same ways and the same wide rule, including the last wire to
  each SRAM pin, and no longer place a second buffer where the pin buffers stand.
* The ``cfg_phase`` flop at the east port gets its own tap and planned branch. On the
  ungated tree it had come 60 ps after every other register there.
* The balance step no longer lifts every region to keep an SRAM lead, keeps its goal after
  the first pass, and no longer lets one noisy round set the size of the next. That round
  had read 13 ps later after adding a buffer, the step estimate fell to its 5 ps floor,
  and the next round added three buffers and ended the cfg branch 34 ps past its goal.

The wide rule is counted by the global-route estimate: without it the north slices read
25 to 35 ps later. Three times the width gained another 3 to 8 ps and was not taken.

Results
-------

Trunk report at the end of the trees step, slow corner, global routes, ps from the
``core_clk`` port (``3_cts_trunk_built.rpt``). "Before" is the committed trunk on the same
placement and views.

================================== ========= ================ ================
Figure                             limit     before           after
================================== ========= ================ ================
Regional gate clock pins           180       83.0 to 85.2     72.6 to 74.8
Slices, pin plus own insertion     640       703.7 to 716.9   606.1 to 614.2
All ``core_clk`` registers         640       697.2 to 829.3   596.9 to 629.6
``cfg_clk`` registers              window    711.4 to 715.7   607.7 to 612.3
Largest skew in a region           60        91.0 (ungated)   30.8 (ungated)
Skew across the hierarchy          120       132.1            32.6
Spread of the region means                   51.1             14.0
SRAM lead                          60 to 80  65.4 to 76.6     69.0 to 74.2
Slew at a slice's clock or SRAM    60        88 to 230        61 to 84
pins (slow)
rx trees, last register            640       235.4 to 433.1   235.5 to 450.1
Delay cells in the trunk                     601              506
Setup WNS after the step's repair            -413.9           -418.6
Hold ends / hold buffers                     1,565 / 6,887    1,541 / 6,297
Hold buffers on SRAM data inputs             367              0
================================== ========= ================ ================

Counting each slice's earliest register as well, the registers span 548 to 630 ps, 82 ps.
Before balancing (trees step, placement estimates) the slices read 513 to 649 ps before
and 482 to 572 ps after.

Most hold buffers, 5,790 of 6,297, stand in front of output ports, as before (5,845),
four or so on each of the north lanes' ``pl`` data, address and byte-enable ports, whose
wires from the slice are short; none stand in front of the SRAMs' data inputs. Setup at
this stage is set by the top's paths, not by the trunk.

.. image:: pdu_cts.png
   :width: 420

Pair channels
-------------

A global route of the placed top with the route stage's 25% hold-back overflows by 7,367
tracks on 7,252 gcell edges, most of them in the two pair channels where they meet the
spine (tightest (131.1, 182.4) um at 120%, 0.9% of the die above 100%). After the new
tree, the route stage's first global route stops (GRT-0116) with 6,974 entries, 6,853 of
them vertical and all in the pair channels, up to 120% near (132.2, 198.4) um.

.. image:: pdu_place_congestion_run10.png
   :width: 420

.. image:: pdu_cts_congestion.png
   :width: 420

The nets whose routes run vertically through the 30 um of each channel next to the spine
are these (placed top, counts include the repair buffers on each net):

=================== ============ ============ ============ ============
Kind                west, south  west, north  east, south  east, north
=================== ============ ============ ============ ============
``ev_data``         304          277          289          268
``host_rdata``      64           73           77           67
``tag_resp_addr``   63           64           59           61
scan in and out     58           62           68           56
``host_wdata``      36           31           29           37
``tag_resp_len``    31           30           33           30
``tag_req_*``       35           40           28           58
other control       44           53           45           53
all                 635          630          628          630
=================== ============ ============ ============ ============

Each slice brings 270 to 345 of them. The events alone fill half the channel, so no split
of the others between M3, M5 and M7 can make room: the three vertical layers hold about
540 nets at 70% use.

M7 over a slice offers about 1,200 free tracks, but a net can only reach it from a pin on
M7 inside the slice, because the top has no horizontal layer above M6 and M6 is blocked
over the slice. We tried copies of the slice's abstract with its 369 channel-side signal
pins moved to M7, spread over the 40 um of the slice next to the channel at their old
heights, at placement with the 25% hold-back:

======================================= ============== ============== ==================
Trial                                   overflow       channel mouths tightest
                                        (tracks)       (nets)
======================================= ============== ============== ==================
pins on M4 at the edge (now)            7,367          628 to 635     120% (131.1, 182.4)
pins on M7                              21,993         527 to 622     170% (422.9, 498.2)
pins on M7, a buffer held in the spine  44,466         621 to 677     159% (142.5, 498.2)
above or below each pin
as above, west slices of each pair on   42,177         622 to 657     154% (422.9, 498.2)
the M7 track grid
======================================= ============== ============== ==================

The routes do climb over the slice on M7 (the guides of ``u_slice0/ev_data[0]`` run from
the pin up M7), but repair then splits each wire by length and puts the new buffer in the
nearest rows, which are the port strip's and the channel's, so the nets come back to the
channel. The buffers held in the spine could not be kept from repair: marked as not to be
touched, the placer's repair and the scan stitch stopped on them (ODB-0364, ODB-0370,
ODB-0372). The M6 overflow over the slices rose from 663 to 27,554 tracks in these trials,
which we did not explain.

.. image:: pdu_place_congestion_m7pins.png
   :width: 420

What the slice would need for this to work:

* every channel-side signal pin on M7 inside the slice, on the M7 grid of both
  orientations (the R0 origin on a 0.192 um grid puts M5 and M7 pins on tracks, but no
  MY origin does with the current pin offsets), and access to M7 from the slice's router
  at those pins only;
* pins placed so that each wire to the spine stays under the length at which repair
  splits it, which one abstract for both rows cannot give, since the spine lies above
  the south row's slices and below the north row's.

What failed or went unchecked
-----------------------------

* The pair channels still overflow, and the top's global route after the tree stops
  (GRT-0116). None of the M7 trials relieved them.
* The latest ``core_clk`` register is 10 ps inside 640 ps on global-route estimates, and
  the slices 26 ps. Detailed routing was not reached, so the routed trunk is unchecked.
* Clock pin slew at the typical corner, read on a fresh global route of the tree, is over
  60 ps at three SRAM clock pins (``u_pool_hi5`` 108.9 ps, ``u_pool_hi7`` 64.4 ps,
  ``u_pool_hi6`` 64.0 ps) and 52 to 60 ps at the other ``u_pool_hi`` pins, whose clock
  pins lie 93 to 96 um along the gap from the nearest row. Every slice clock pin is under
  15 ps.
* One of three runs with the final scripts stopped without a message in the balance loop
  (exit code 1), as one run of run 9 did; the same scripts passed before and after it with
  the same result. The cause was not found.
* The fast corner was read only through hold repair. The trunk's figures are slow-corner
  late arrivals.
* The slice views come from one routed slice, copied before its last RTL changes; the slice is still
  changing.
