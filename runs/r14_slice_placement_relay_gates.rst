Runs 35 to 47: the slice's placed timing, a reset race, and the top's relay clocks
==================================================================================

The slice met sign-off's setup and hold after its tree, but its placed timing with ideal clocks
stood at -63.5 ps, about 9% of the period. These runs close that, fix a reset race found by
reading the ingress, and look at why the relays' registers spread so far in the top. All ran
at four threads on one machine, beside each other.

Slice
-----

Run 35 places the slice of the landed commit again with setup repair after global placement.
The worst ends had been the framer's field decode (``f_to_d1``, 18 levels from its own
register, whose first gate drove 201 ps of slew) and the placer's output stage, both made of
the smallest cells of their kind:

.. code-block:: text

   before:  wns max -63.53   tns max -964.58   71 ends miss
   after:   wns max -10.23   tns max  -37.10    7 ends miss, area +0.1%

Run 36 adds the ingress fix of finding S17 (below) and goes to the end: placed at -12.4 ps,
but sign-off's slack check read -8.5 ps on ``tag_resp`` into ``cache_current``. That register
had one fixed stage of useful skew, and this placement put its leaf 47 ps ahead of the mean
arrival, from which the port's 470 ps budget counts:

.. code-block:: text

   470.00  726.83 v input external delay        (reference at 256.8 ps)
            937.27 ^ u_placer.cache_current/CLK (one skew stage, 228 ps after the edge)
                            -12.30   slack (VIOLATED)          flow, slow corner

Run 37 brings ``cache_current`` and ``cache_fresh`` to the clock's mean arrival by as many
stages as that takes (none, this time: the tree put both within 6 ps of the mean). Sign-off's
slack check passes all 30 items, setup +1.3 ps and hold +2.1 ps. The routed slice has 97,479
cells at 73%, against 96,143 in run 32.

Finding S17
-----------

A core reset that reaches a slice just after its FIFO's core side has answered an rx reset's
request found that request already seen. The core side raised no request of its own, the rx
side left its hold when its clear completed, and ``rxN_ready`` rose during the core reset and
stayed high through the sweeps. The bench's new case in the core_reset run steps the core
reset through 30 offsets around the rx release on slices 1 and 5, with beats offered until
``gate_open``:

.. code-block:: text

   before: MEASURE rx1 core reset -3.65 to 25.84 core cycles after an rx release: 15 of 30 steps fail
           MEASURE rx5 core reset -5.52 to 23.97 core cycles after an rx release: 15 of 30 steps fail
   after:  MEASURE rx1 ... 0 of 30 steps fail    MEASURE rx5 ... 0 of 30 steps fail

The core side now keeps its request line low for as long as ``core_rst_n`` is low, and its done
flag falls with the reset. The same case showed that the bench's bound on ``rx_ready`` after
``core_rst_n`` falls had been rounded down to 11.93 ns. It is the exact 11.934 ns now, and a
fall on the edge at the bound counts as in time. These figures are the simulator's runs of the
bench. The sign-off bench and mutants were not run on the change before CI.

Relay leaf gates
----------------

Each relay's 718 registers sit behind 44 leaf gates of 16 registers. After the tree stage of
run 38 (the landed scripts on run 32's slice), a relay's registers spread over 70 to 79 ps at
the slow corner, while the gates themselves saw the clock within 14 ps of each other. The
trees that the tree builder put under each gate had their root buffers legalized up to 100 um
away in the crowded strip (a gate at x = 85.9 um with its registers at 79 to 87 um drove a
BUFx16f at 127.3 um):

.. code-block:: text

   clkbuf_0_u_pl_relay0__0736_  buf 3.7 um    gate 5.3 um   registers 2.7-7.4 um    640.5-641.2 ps
   clkbuf_0_u_pl_relay0__0723_  buf 127.3 um  gate 85.9 um  registers 79.1-86.6 um  702.8-704.2 ps

Run 39 lets each relay gate drive its registers itself, as an ICGx5, with no tree under it.
The spread at the tree stage fell to 35 to 45 ps, but registers behind the 14 gates whose
registers lie up to 65 um apart saw up to 121 ps of slew. Run 40 kept trees under those 14
gates, which then came some 40 ps later than the rest, and was stopped at the tree stage.
Run 41 gives them the strongest gate cell (ICGx8DC) instead, on the slice of run 37. That
brought the port-register skew down to 59.3 ps with every clock pin's slew within its limit,
but setup and hold read worse than CI's build of the landed scripts, so neither change is in
this commit:

============================ =============== =============== ===============
Check (sign-off)             Run 32          Run 39          Run 41
============================ =============== =============== ===============
setup, slow corner           -80.1 ps        -58.4 ps        -97.7 ps
output setup                 -21.5 ps        -13.4 ps        -35.2 ps
hold, every mode and corner  -42.9 ps        -67.1 ps        -61.3 ps
slew over the limit          100 pins,       82 pins,        91 pins,
                             0.808 ns (31)   0.520 ns        0.540 ns
port-register skew           74.8 ps (31)    92.6 ps         59.3 ps
clock pin slew, typical      passes (31)     91.8 ps         passes
============================ =============== =============== ===============

Figures marked (31) are from run 31, the whole sign-off run on run 30's layout.

The worst slew of runs 39 and 41 is at the landing buffers, where the south row's pl wires end
after some 290 um over the north slice with no repeater, and at the root muxes' scan clock
input, which the scan_clk port drives across the die's south edge with no buffer.

Estimate against routed wires
-----------------------------

The regions are balanced at the tree stage on global-route estimates. Run 47 (the landed
scripts on run 37's slice, the build that CI makes of this commit) read again at the tree
stage and on the final extraction (late arrival at the slow corner, early at the fast corner,
mean of each unit's registers) shows that the estimate errs in opposite directions for the two
kinds of branch:

=================== ======= ============ ============ ============ ============
Unit                Regs    Tree stage   Final        Tree stage   Final
                            (SS, ps)     (SS, ps)     (FF, ps)     (FF, ps)
=================== ======= ============ ============ ============ ============
u_events            3,159   611.4        591.1        319.5        307.1
u_ev_port           259     599.2        579.2        315.6        303.6
u_tag               599     623.5        605.0        322.6        310.1
u_regs              411     610.1        594.9        320.5        310.4
u_pl_relay0         718     619.1        647.0        332.5        358.4
u_pl_relay1         718     628.1        645.8        333.1        350.2
u_pl_relay2         718     624.4        659.8        329.1        358.5
u_pl_relay3         718     608.8        639.0        330.7        355.5
=================== ======= ============ ============ ============ ============

Units under the tree builder's own trees come 12 to 24 ps earlier once routed. The relays,
behind the planned chains, come 18 to 35 ps later, and so do the SRAM clock pins (7 to 54 ps
in run 39). The chains' rule asks for twice the least width on M6 and M7, which their width
tables do not hold (0.032, 0.16, 0.288 um and up), and the router drew every chain at the
least width: a routed stage of 130 um reads 1,787 ohm and 13.6 fF, while the estimate prices
the rule's width at half that resistance. So on the final wires the relays stand 40 to 70 ps
after the rest, which is the port-register skew and most of the relays' hold and output
misses.

Three corrections were tried and stopped:

* Shorter steps along the relays' and the east port's branches (40 um instead of 120 um,
  BUFx12f) made those branches more cell than wire, but took every region's mean from about
  610 ps to about 750 ps at the tree stage, since the regions are balanced to the latest (runs
  42 and 43).
* A chain rule of 0.16 um, a width that the table holds, was drawn at that width but left 222
  router violations (run 44). A rule of the least width at twice the spacing left 21 (run 45).
* The rule put on only after the balance, so that the balance prices the chains at the width
  that the router draws, raised every region to 665 to 680 ps at the tree stage, and the
  route stage stopped at -167.8 ps at global route on relay 3's outputs (run 46).

The balance therefore needs an estimate that matches the router for both kinds of branch, or
a correction on the routed database (removing part of the delay in front of the late regions
once the wires are extracted). Neither is in this commit.
