Runs 27 to 30: the top's port windows, reference register and relay strips
==========================================================================

CI's build of run 25 read setup -157.4 ps and hold -87.5 ps at sign-off. These runs restart
from its databases (four threads, slice views of run 25) to find out why the flow's last
figures and sign-off's differ and what closes the port windows.

The flow's reference register
-----------------------------

Port budgets count from the register nearest the mean clock arrival, and the constraints pick
that register when they are read. The route and ECO stages read them before any wire was
known, so the flow timed the ports of run 25 from ``u_pair_stage1.fence_req`` (578 ps at the
slow corner) while sign-off, reading them on its own extraction, took a relay register at
619 ps. Hold repair at global route therefore saw ``ev_ready`` 41 ps too early and put five
hold buffers on its stem, some 190 ps at the slow corner, in front of all 128 ``ev_data``
enables:

.. code-block:: text

   0.3200    0.9393 ^ input external delay          (reference u_pl_relay1.entry[0][175]/CLK)
   0.0208    0.9653 ^ port42996/Y (BUFx12f_ASAP7_75t_L)
   0.0244    0.9898 ^ hold137814/Y (BUFx4f_ASAP7_75t_R)
   0.0347    1.0245 ^ hold137815/Y (BUFx8_ASAP7_75t_R)
   ...
   0.0381    1.1866 v hold136871/Y (BUFx4f_ASAP7_75t_R)
                     -0.1574   slack (VIOLATED)

The route, ECO and finish stages now read the constraints again once their wires are known
(commit 30cd9bf). Run 27 is run 25's routed database through the ECO stage alone with that
change: the ECO read setup -161.4 ps before its repair, where sign-off had read -157.4 ps, and
-112.2 ps after it. The hold buffers on the stem were already in the routed database, so the
ECO could not take them out.

The relays' clock
-----------------

Each relay's 718 registers stand in a strip about 120 um long and 4 um tall at the north edge,
most of them behind 44 leaf gates. The tree builder ran the strip's levels back and forth
along it: in run 25 one leaf net of relay 3 ran 95 um back east and took 70 ps at the fast
corner, and relay 3's registers came to 621 to 702 ps at the slow corner against a mean of
619 ps (sign-off's extraction). Sign-off's hold miss of run 25 is ``pl3_ready`` into that relay, whose register saw the
clock 132 ps after the reference at the fast corner.

The strip now gets a binary tree along its length: eight leaf buffers over the gates in order
of x, joined in pairs midway up to the tap, and the 14 registers without a gate on buffers of
their own beside the nearest leaf, delayed to the gated registers' mean (commit aa76914). In
run 28, the first try, those delays took the slow delay cell, which read 112 ps at 125 ps of
slew at global route, and the route stage stopped at -163.2 ps. Every trunk delay is now a
chain of plain buffers.

Results
-------

====== =================================================== ============ ============ ==========
Run    Change (from run 25's databases)                    Setup (ps)   Hold (ps)    Stage
====== =================================================== ============ ============ ==========
25     none (CI's build of commit 65c7cac)                 -157.4 (so)  -87.5 (so)   final
27     budgets read again in the ECO                       -112.2       -65.1 (FF)   final
28     relay strips, delays of the slow delay cell         -163.2 (GR)  -            route stops
29     budgets read again from global route on             -89.4 (GR)   -96.3 (GR)   ECO stops
30     budgets read again and relay strips                 -130.5       -17.0 (FF)   final
30     sign-off's slack check                              -152.8 (so)  -37.6 (so)   final
====== =================================================== ============ ============ ==========

Flow figures are the stage's own on extracted wires (GR: at global route), setup at the slow
corner; (so) is sign-off's slack check, hold over every mode and corner. Run 29 left seven
router violations after 32 rounds of detailed routing, so the ECO's extraction stopped on the
shorts (RCX-0577) and no final layout was written.

In run 30 the flow's figures and sign-off's moved together. Sign-off's hold miss fell from
-87.5 ps (45 ends at the fast corner) to -37.6 ps, and its setup misses are now spread over
several windows rather than one:

.. code-block:: text

   setup/func/SS  -0.15282 ns, u_slice3/pool_addr[0] to u_pool_lo3.u_macro/addr_in[0]; 232 of 31334 endpoints miss
   output_setup/func/SS -0.066385 ns, u_clocking.cfg_phase$_DFF_P_/QN to cfg_phase
   hold/func/FF   -0.031742 ns, pl3_ready to u_pl_relay3.read_copy[6]$_SDFF_PP0_/D; 125 ends
   hold/shift/FF  -0.037552 ns, pl3_ready to u_pl_relay3.read_copy[6]$_SDFF_PP0_/D; 135 ends

Of the 261 ends that miss setup at the slow corner, 126 are ``ev_ready`` into ``ev_data``
(worst -57.9 ps), 34 the relays' ``pl_ready``, 28 the relays' outputs, 30 the tag unit's
arbiter into the tag table's address and enable, 12 the pool SRAM of slice 7 into its slice,
and one the pool address of slice 3 (-152.8 ps), whose last repair buffer stands in the south
port strip, about 60 um from the SRAM pin, and drives 70 fF at 554 ps of slew.

What is left
------------

* ``ev_ready``: the stem is clean now, but hold repair put four buffers (about 124 ps) in
  front of each ``ev_data`` register. At the slow corner the event port's registers see the
  clock 118 ps before the reference (their early arrival against its late one), and at the
  fast corner hold repair padded them.
* The relays' ``pl_ready``: five gates of logic, some of them xp33 cells and one hold cell,
  take 398 ps at the slow corner, and the same ends miss hold by up to 17 ps at the fast
  corner. The relay's clock leg is mostly wire and the reference register's mostly cells, so
  the two scale apart between the corners.
* ``cfg_phase``: the port is held to the 570 ps outside of the AXI4-Lite budget on the 709 ps
  core_clk, which leaves 118 ps for the register's clock offset from the reference, its
  clock-to-output (56 ps) and the port's inverter. Sign-off counts an output from the
  reference register's late arrival, as it launches from the register's late arrival, so the
  derates cost nothing there. In CI's build of the same scripts (run 32) the register sees
  the clock 42 ps after the reference and misses by 6.4 ps; at the mean it would meet. The
  earlier reading that no clock offset opens a window (run 18's record) had counted the
  reference's early arrival.
* The pool address of slice 3: a repair buffer legalized far from its load.

None of these runs had the whole sign-off; run 31 is that, on run 30's layout.
