Runs 18 to 20: the top reaches a final layout and GDS
=====================================================

Runs 18 and 19 take the top from the tree stage to a finished layout with the floorplan of commit
fc9f2f2 (east strap clearance, 96 nm between stacked SRAMs), at four threads as CI runs it, on the
slice views of run 16 (RTL of commit ecc9786). Run 18 (run E of the working notes) is the best
finished layout. Run 19 (run F) is the same flow with the constraint fixes of commit f41f64d, so
it is the one that the committed scripts rebuild. The sign-off probe below read run D, one step
before run 18, with the same floorplan and repair settings.

Repair at global route
----------------------

CI's build of run 17 stopped at global route with -649 ps. On one tree-stage database, setup was
-64.6 ps before repair at global route and -345 ps after it, with 14,266 buffers added. Nearly all
came from the router's repair of crosstalk and of long nets over the slices and SRAMs: chains of
about 20 small buffers about 20 um apart, some of them hold cells. The host acknowledge from slice 5
took 17 of them (about 1 ns) and the pair stage to its relay 22. No constraint asks for this
repair and sign-off does not time crosstalk. With it off on routes, repair adds 17 buffers and
setup stays at -64.6 ps. It stays on at placement and the tree, where it also splits the longest
nets: without it there, 552 drivers stayed over their slew limit and placement read -822 ps.

Other causes
------------

* Hold repair in shift mode put five hold cells on each pointer synchronizer's first-stage D pin,
  which broke the one-period functional bound (-61 to -65 ps). The shift mode holds scan_en high,
  so those pins are never sampled there, and they now have no hold check in that mode. Their
  scan enables reach scan_en through buffers alone (``make check-scan-enable``).
* The regional gates sit at the root, about 540 ps ahead of the registers that drive their
  enables. An RVT scan flop took 107 ps of clock-to-output there, and repair leaves scan flops'
  sizes alone. The gates, their enable registers and the registers that feed the divider's
  registers are SLVT now (19 registers; SLVT share 1.9%).
* The relays' clock leg is a chain of large buffers about 120 um apart, mostly wire, so a relay
  sees its clock 59 ps before the mean arrival at the slow corner and 95 ps after it at the fast
  one. Hold cells on pl_ready then cost its setup. The cfg_phase output (570 ps outside, 139 ps
  inside) has no window that meets setup and hold with the derates on about 600 ps of insertion.
* Setup repair at global route is taken back in every run, since its hold repair cannot close
  the windows above.

====== ============================================ ========== ========== ========= =========== ===== ======
Run    Change                                       WNS (ps)   TNS (ns)   Hold (ps) Overflow    DRC   Wall
====== ============================================ ========== ========== ========= =========== ===== ======
A      main flow, tree stage                        -63.1      -2.79      -37.3     -           -     10 min
B      no crosstalk repair on routes                -79.7      -41.8      -34.8     3 edges     0     about 10
C      B and the shift-mode exception               -86.8      -49.3      -24.5     6 edges     0     14 min
D      C and SLVT gate enables                      -65.9      -14.9      -28.6     2 edges     0     13 min
E (18) D and SLVT divider feeders                   -50.4      -5.85      -26.1     11 edges    0     16 min
F (19) E and the constraint fixes                   -63.4      -20.2      -21.2     11 edges    0     12 min
====== ============================================ ========== ========== ========= =========== ===== ======

Final-stage figures on extracted wires (setup at the slow corner, hold at the fast corner, both
in the functional mode). Overflow counts gcell edges over the adjusted capacity at global route,
all with free tracks. Run 18 holds 49,508 standard cells; its picture is ``pdu_final_run18.png``.

Sign-off probe
--------------

``signoff run signoff/pdu.toml --only logic,timing,placement,macros,grid,routing,antenna`` on
run D:

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  crossings    4 of 5 items passed
   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: region placement (97): crossing10275, crossing10427 and 95 more
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 855 pins over; worst rebuffer11782/A 0.975 ns (at most 0.32)
           fail port_buffers: 1413 ports meet logic with no buffer or pad between
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.048185 ns, pl4_ready to u_slice4/pl_ready
           fail min_period/func/SS: -0.009808 ns, u_slice0/core_clk
           fail hold/func/FF: -0.037214 ns, pl3_ready to u_pl_relay3.read_slot
   PASS  corners      11 of 11 items passed
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.059953 ns (at most 0.03545), u_pl_relay0.entry[1][31]$_DFFE_PP_/CLK
                at 0.6371, mean 0.5771; 1109 of 2968 port registers over
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          28 of 28 items passed

The structure and crossings failures were the word-aligned AXI address bits, the constant low
response bits and scan_in into the slices' chains, now listed with their reasons in
``signoff/pdu.toml``. The region, slew, port-buffer and port-skew failures are layout work still open: the relays'
registers are port registers, and their clock legs put them up to 68 ps from the mean arrival
of the port registers (35 ps allowed) at every corner.

Own checks on run 18
--------------------

* Scan: 118 chains shift, each in one clock domain, at most 1,467 flops (160,907 scan flops with
  the slices'). The check had first failed a core chain, because it took the divider's own
  register for a cfg_clk flop; it now divides only at the divider's module or clock gate.
* SLVT: 1.9% of the top's 49,508 cells.
* Idle-to-full standard-cell power, typical corner, on the bench workload's two windows with
  the final netlists of both levels: 7.34 mW idle against 348.6 mW at full load, 2.1% (limit
  15%).
* Trunk, slow corner: ten regional gates at 72.5 to 74.1 ps (the check expects the plan's
  eleven; the specification gives ten, since the host bus's core side lives in the slices).
  cfg_clk registers 581.7 to 601.3 ps, event and tag regions 577.8 to 623.1 ps. The slices'
  registers reach 613.9 to 684.4 ps, over the 640 ps limit in every slice region: the slice clock
  pins sit at 362 to 398 ps and the slice adds 260 to 287 ps inside. The ungated branch spans
  137.9 ps (the divider's register on its early tap) to 638.1 ps (cfg_phase). rx trees 240 to
  438 ps, 12.3 ps of skew each.

Open
----

* Setup -50.4 ps and hold -26.1 ps: the relays' pl_ready and outputs, the north slices'
  pl_ready, cfg_phase and the host acknowledge.
* The sign-off items above: region legality of the crossing buffers, slew, port buffers and
  the port registers' clock skew.
* Slice insertion over 640 ps at the top, and the ungated branch's spread.
* Not run on this layout: sign-off's power and IR drop, DRC, LVS, the bench on its netlist.

Run 20: port buffers, crossings in their regions, repair cells
--------------------------------------------------------------

Run 20 is the flow of commit 966ff9b (then with a -100 ps route gate) on the same slice views,
at four threads. Every switching port takes a buffer at its pin, scan_en and test_mode get
buffer trees, the crossing regions are clipped against the port regions, the rx crossings take
a repeater halfway and the pl crossings a landing buffer, weak buffers stay out of every repair
and hold cells serve hold repair alone, and each relay keeps eight copies of its read slot.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 97 pins over; worst landing12531/A 0.534 ns (at most 0.32)
   PASS  size, structure, equiv, rtl

Sign-off's timing sessions of the electrical check read setup -132.6 ps (258 ends, TNS
-11.5 ns: relay 0's pointer copies from pl0_ready, the north slices' pl_ready, ev_ready into the
event port) and hold -18.1 ps (func, fast) and -21.7 ps (shift, fast), all on pl0_ready into
relay 0's pointer copies. The slice view's minimum period misses by 9.8 ps as before.

========================= ================ ================
Sign-off item             Run D            Run 20
========================= ================ ================
Setup, func SS            -48.2 ps         -132.6 ps
Hold, func FF             -37.2 ps         -18.1 ps
Hold, shift FF            -41.9 ps         -21.7 ps
Slew over, SS             855 pins         97 pins
Ports without a buffer    1,413            0
Cells outside region      97               0
========================= ================ ================

The flow's own figures: tree -99.2 ps, global route -93.8 ps (TNS -23.2 ns, 1,003 gcell edges
over capacity, mostly in the north strip over relay 2), detailed routing from 16,506
violations to none in six rounds, final setup -120.9 ps, TNS -45.1 ns, hold -23.9 ps, 55,206
cells at 70%. The relays' read-slot copies shorten the output side, but take now fans out to
nine flops, and hold repair still puts some 167 ps of delay cells on pl_ready's path, so the
pl_ready window stays infeasible. The remaining slew is at the landing buffers, whose 290 um
crossings reach 520 to 660 ps at sign-off whatever the driver, and at test_mode and scan_clk
on two rx clock muxes. Its picture is ``pdu_final_run20.png``. The sign-off run of the logic, timing and layout groups on run 20 was
ended by the machine's out-of-memory killer after size, structure, equiv and rtl had passed,
so its clocks, grid, routing, power and IR lines are missing.
