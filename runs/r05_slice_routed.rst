Run 8: slice through clock tree, routing and finish
===================================================

The slice went from synthesis to GDS on the RTL of commit 33a33df (74,479 cells at synthesis),
through the clock tree, global and detailed route, an ECO round and the finish stage, and
the views for the top were written from the routed slice, one corner a session. Detailed
routing left no violations. Sign-off's electrical check passes, and its slack check passes
hold and misses setup by 1.9 ps on the tag response into the placer's cache registers. The
flow was first brought up on the netlist of the RTL at an earlier state (73,770 cells),
whose figures are in the table too.

Cause and fix
-------------

The first clock trees and global routes ran on the netlist of run 6. Beside the logic that
only the RTL could shorten, four causes stood out in the worst paths:

- The ``pl_`` registers stood near the pool SRAM at the south edge, 200 um from their pins.
  Their outputs and their clock gates' enables from ``pl_ready`` both crossed the slice
  inside the 395 ps port budget. We hold the ``pl_`` registers and their own gates in a band
  of ten rows along the north edge. On the run 6 netlist this cleared the ``pl_data`` output
  misses (-48 ps at global route) and the ``pl_ready`` gate misses.
- Leaf clock gates see the clock 100 to 125 ps before their registers. The placer's cache
  gates take ``tag_resp``, 470 ps after the clock, into their enable. With the input buffer
  that sign-off asks for, they missed by 26 ps after the tree. Moving the gates onto their
  enable logic made it worse, because the tree then clocked them 128 ps early, and a delay
  stage at their clock pins moved port registers. They now take the SLVT gate of the same
  size before the tree is built (enable setup 35 to 47 ps at the slow corner, against 58 to
  72 ps), which took the worst slack after the tree from -31.1 ps to -10.5 ps.
- Hold was repaired in the functional mode only, whose constraints hold ``scan_en`` low and
  take the scan ports out. In shift mode both clock ports carry the scan clock and the
  ``rx_clk`` tree stands about 55 ps ahead of ``core_clk``'s, so FIFO entries into the
  context's read registers and scan inputs into the chains missed hold by up to 45 ps
  (40 ends). Repair now also runs in two shift scenes.
- 219 input ports met logic with no buffer, which sign-off's electrical check fails. The
  placement stage now buffers inputs as well as outputs.

The last setup miss after routing, ``tag_resp`` into ``u_placer.cache_fresh`` (-12.9 ps), is
closed by clocking that one register a stage late, which leaves it 18.5 ps after the mean
arrival.

Results
-------

.. image:: pdu_slice_final.png
   :width: 200

Slow corner for setup and fast for hold, worst over both modes. The sign-off rows are
``--only slack,electrical`` on the final DEF of each netlist.

============================================ ========== ========== ========= ==============
Stage                                        Setup WNS  Setup TNS  Hold WNS  Cells, util.
============================================ ========== ========== ========= ==============
Run 6 netlist, tree (flow as committed)      -71.6 ps   -3,992 ps  +3.0 ps   89,359, 68.6%
Run 6 netlist, global route                  -68.1 ps   -          -         71.4%
Run 6 netlist, band and skew, global route   -63.0 ps   -503 ps    +8.3 ps   73.0%
Earlier RTL, global route                    -4.5 ps    -4.5 ps    +6.3 ps
Earlier RTL, after the ECO                   -0.7 ps    -0.7 ps    +9.0 ps   94,478, 73%
Earlier RTL, sign-off                        +0.6 ps    0          -0.3 ps
RTL of 33a33df, tree                          +3.1 ps    0          +3.8 ps   70.0%
RTL of 33a33df, global route                  +0.2 ps    0          +3.3 ps
RTL of 33a33df, routed and extracted          +0.4 ps    0          +6.6 ps
RTL of 33a33df, after the ECO                 +0.4 ps    0          +6.6 ps   96,049, 74%
RTL of 33a33df, sign-off                      -1.9 ps    -11.1 ps   +4.7 ps
============================================ ========== ========== ========= ==============

Report lines of the RTL of 33a33df::

  [INFO CTS-0901]  Latency 213.8 - 236.0 ps, skew 22.2 ps, largest slew at a register 45.3 ps, wire 39420 um
  [INFO CTS-0901]  Latency 167.8 - 184.1 ps, skew 16.3 ps, largest slew at a register 40.6 ps, wire 7322 um
  [INFO GRT-9010] 79 gcell edges exceed the adjusted capacity by 79 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.
  core_clk    15258 registers, late arrival at the slow corner 220.3 to 254.7 ps, mean 232.2 ps
  PASS  electrical   13 of 13 items passed, 224 s
  fail setup/func/SS: -0.001941 ns (at least 0), tag_resp_addr[30] to u_placer.cache_addr[94]$_DFFE_PP_/D; 9 of 37026 endpoints miss, by 0.01108 ns in all

The slice's ``core_clk`` insertion is 220.3 to 254.7 ps at the slow corner after routing
(231 to 269 ps in the slow view's clock tree path, 138 to 156 ps in the fast one). With the
regional gate at about 170 ps this is within the top's 640 ps budget for a slice flop.

What failed or is unchecked
---------------------------

- Sign-off setup misses by 1.9 ps (9 ends) on ``tag_resp_addr`` into the cache registers,
  where the flow's extraction reads +0.4 ps. Those inputs may arrive 0 ps after the mean
  clock arrival at the fast corner, so each carries hold buffers, which cost the setup side
  at the slow corner against its 470 ps budget. A minimum input delay that counts the top's
  new register on the tag path would free them.
- On the earlier netlist sign-off hold missed by 0.3 ps in shift mode on ``scan_in[6]``. The
  flow read +5.6 ps on that path, because sign-off counts the port's delay from a mean
  arrival 5.6 ps earlier at the fast corner.
- Sign-off reads setup 2 to 3 ps worse than the flow's own extraction on both netlists, once
  the other way round.
- The ECO's hold repair pads ends that already meet the margin as soon as one end misses:
  1,023 hold buffers and 427 nets rerouted for one end on the RTL of 33a33df.
- Only slack and electrical were run at sign-off. Clocks, DRC, LVS, antenna, IR drop, power
  and the rest are unchecked. A clocks run on the earlier layout was stopped after 21 minutes
  in its timing audit, so the 20 ps offset of ``u_placer.cache_fresh`` from the mean arrival
  has not been judged.
- Hold at global route keeps 15 ps in hand and adds 6,064 hold buffers on top of the 5,508
  after the tree. That margin has not been measured against extraction.
- The Liberty views leave out exceptions with ``-through`` or ``-to`` points, so they can be
  tighter than the slice.
- The fence's tag index (commit 0f0a341) came after these runs; run 11 takes it through the
  layout.
