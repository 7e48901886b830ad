Runs 61 to 72: the relays' clocks, the pl crossings and the north strip's grid
==============================================================================

Sign-off's clocks check held every relay register within 35.5 ps of the mean clock arrival of
the top's registers, and run 55 read relay 2 at 82.8 ps. Its slack check read the worst setup
and hold of the top on ``pl_ready`` into the relays, and its electrical check read 123 pins over
the slew limit at the pl crossings' landing buffers. These runs work on the relays' clocks and
on the crossings. All start from run 51's placement (the placement that this commit builds)
unless a run changes placement, with the flows at eight threads and the router at eight, on one
machine.

Relay strips
------------

A relay's 718 registers stand behind 44 leaf gates of 16 registers each, and the flow's own
timer on run 55 read them from 559.7 ps to 692.6 ps late at the slow corner (relay 0). The
spread came from the stage after the leaf gate, not from the strip's tree:

.. code-block:: text

   group   gate at        root buffer at   registers at        gate to root buffer
   0723    426.0, 519.9   370.3, 517.2     398.4 to 427.6 um    77.0 ps
   0759    344.3, 521.5   343.2, 519.6     344.5 to 348.5 um    34.6 ps

The tree builder gave each gate's registers a root buffer (BUFx16f), and in a full strip the
legalizer put some of them 56 um from their gate. The leaf gates now take ICGx4, stand amid
their registers and drive them without a buffer, and the groups are then brought to the latest
group (run 63). A relay's groups came within 15 to 20 ps of each other at the tree stage,
against 70 ps before.

Relays against the mean
-----------------------

Sign-off measures each port register against the mean of all the top's core_clk registers at
each corner. With the groups together, the relays still stood after that mean on the routed
wires, and further at the fast corner (flow timer, mean offsets of each relay):

======= ================== ================== ================== ==================
Run     relay 0            relay 1            relay 2            relay 3
        slow / fast        slow / fast        slow / fast        slow / fast
======= ================== ================== ================== ==================
55      +16.5 (max +60)    +27.7 (max +63)    +27.8 (max +67)    +25.4 (max +63)
63      +43.9 / +48.8      +17.0 / +22.7      +18.4 / +22.5      +22.2 / +32.6
65      +8.0 / +28.7       -1.1 / +12.5       -0.4 / +11.8       -13.1 / +12.8
66      -10.6 / +14.3      -15.3 / +4.2       -8.3 / +5.1        -14.8 / +11.4
======= ================== ================== ================== ==================

Two causes remained. The trunk's chains carried a rule of twice the least width, which the tree
stage priced at half the resistance while the router drew the least width, so the balance put
the relays 18 to 35 ps early against what the routed wires gave. The chains now keep the least
width at twice the spacing (run 66, no router violation). And a relay's branch is mostly wire,
whose delay is the same at every corner in this kit, so a relay stands some 15 to 25 ps later
against the mean at the fast corner than at the slow corner. The ECO therefore measures the
relays on the extracted wires and moves delay cells between a relay's branch and the slice
pin's branch that share its head, until each relay sits midway between its two offsets (run
65 on run 63's route, run 66 on its own). In run 65 relay 0 had no delay cell left above its
branch point. In run 66 every relay register stood within 27.4 ps of the mean at both corners
in the flow's timer.

The ``pl_ready`` window
-----------------------

With the relays at the mean, ``pl_ready`` into a relay's read copies still missed setup at the
slow corner, now on its logic rather than its clock (run 66, sign-off):

.. code-block:: text

   u_tag.landed_tag[65]/CLK (reference)                              0.6253 ns
   pl2_ready (in)  port11408  NAND2x1  rebuffer37315  INVx2  rebuffer37503
     OR3x1  INVx1  AO21x1  rebuffer54985  u_pl_relay2.read_copy[3]/D  1.2843 ns
   setup -84.6 ps, 87 ends, 1.97 ns in all; hold -32.0 ps on read_slot (shift, fast)

The cone takes about 300 ps at the slow corner against the 258 ps that its budget leaves. Run 68
makes the cells behind ``pl0_ready`` to ``pl3_ready`` SLVT in the ECO (123 cells). Setup at
sign-off improved to -52.3 ps (64 ends, 1.20 ns), now led by the relays' synchronous reset, and
hold on ``read_slot`` worsened to -43.9 ps, where hold repair cannot pad the short branch
without taking setup from the long one.

============================ ============== ============== ==============
Top, sign-off slack          Run 55         Run 66         Run 68
============================ ============== ============== ==============
setup WNS                    -94.1 ps       -84.6 ps       -52.3 ps
setup ends / in all          185 / 4.61 ns  87 / 1.97 ns   64 / 1.20 ns
output setup                 -23.4 ps       met            met
hold WNS (any mode)          -21.8 ps       -32.0 ps       -43.9 ps
functional hold at FF        -17.1 ps, 40   -27.0 ps, 14   -38.3 ps, 16
============================ ============== ============== ==============

Runs 66 and 68 have no setup miss on ``ev_ready`` or the relays' outputs, and no hold miss
outside the ``pl_ready`` ports. Run 68's setup ends also hold ``pl4_ready`` into slice 4
(-49.0 ps) and a tag request of slice 3 into the tag unit's landing register (-44.7 ps).

Crossings
---------

The south row's pl wires run 287 um of M7 from their drivers at the spine's south edge to
their landing buffers in the north strip (run 66: ``crossing5673`` at 155.1, 229.0 um,
``landing7791`` at 154.6, 517.9 um, 287.1 um on M7), and sign-off reads 70.8 fF and 0.52 ns of
slew there. The part over the north slice, about 226 um, can hold no cell. Three tries:

* Run 62 put the drivers at the spine's north edge, each fixed under its landing buffer. The
  placed top read -81.7 ps and the global route after the tree overflowed at the south port
  strip's corners and over the north row (7,828 markers). Stopped.
* Run 67 kept the drivers and added a repeater per wire at the spine's north edge, with twice
  the least spacing on M7 over the slice. The top placed at +35.8 ps, and the global route
  overflowed on M7 over slices 4 and 7 (5,600 markers). Stopped.
* Run 69 kept the repeaters without the spacing rule, together with repeaters in the scan
  enable's tree. The global route after the tree read -193.0 ps on slice 3's pool write enable,
  whose repair buffers now stood far from the column, below the -150 ps gate. Stopped.

So the landing buffers stay over the limit. Sign-off's electrical check on run 63 read 125 pins
over at the slow corner (111 typical, 109 fast): 109 landing buffers (worst 0.522 ns), six
scan-enable tree buffers at up to 0.332 ns, four hold cells at up to 0.323 ns, and the rx root
muxes' scan-clock and test-mode inputs at up to 0.456 ns. On run 68 it reads 99 pins (72
landing buffers at up to 0.529 ns), and a new kind: the port buffers of four ``scan_in`` nets
at up to 1.867 ns, whose wires the router took some 500 um round the south strip beside the
root, where the trunk's chains now keep twice the spacing:

.. code-block:: text

   rebuffer38125  net scan_in[12]  load at 208.9, 2.4 um   (route of run 66, which run 68 keeps)
     M2 33.9  M3 46.6  M4 19.9  M5 132.4  M6 4.1  M7 273.0 um      slew 1.867 ns

North strip grid
----------------

Sign-off's ir item on run 55 read its worst drop in the north port strip (2.251% on VDD at a
root buffer of relay 0's leaf gates, where the displaced root buffers stood in a pile), and on
run 68, without those buffers, 1.846% at the SRAM clock chains' buffers in the same strip. The
drop by 10 um band on run 55 was under 10.5 mV (1.5%) everywhere but the strip:

.. code-block:: text

   y 500 to 510 um    3.3 mV        y 510 to 520 um   15.8 mV        437 of 439 pins over 1.5%

The supply enters over the full-height M9 straps, and the last M8 pair stood at 502.7 and 505.3
um, so the strip drew its current on M7 over some 15 um. Run 71 adds one M8 pair at 514.9 and
517.5 um, along the strip. Placement is the same, the route moves a little, and sign-off reads
1.610% on VDD (now at lane 0's run context SRAM) and 1.583% on VSS (the SRAM clock chains),
setup -55.5 ps on 63 ends and hold -43.2 ps, against run 68's -52.3 ps and -43.9 ps.

Own checks at the start
-----------------------

Before these runs, the project's own checks ran on run 55's final layouts of both levels as
``make signoff`` runs them, one core each (commit d20fb59). The IR figures come from sign-off's
ir item alone at each level, which the split check reads.

========================== ========= ======= ========================================================
Check                      Level     Verdict Figure
========================== ========= ======= ========================================================
scan shift                 slice     PASS    14 chains, 19,148 flops, longest 1,460
scan shift                 top       PASS    118 chains, 160,963 flops, longest 1,474
SLVT share                 slice     PASS    8.2% (limit 32%)
SLVT share                 top       PASS    1.3%
trunk                      slice     PASS    core_clk 243.9 to 289.1 ps, rx 206.0 to 219.7 ps
trunk                      top       FAIL    slice regions 622 to 723 ps, 568 ps across the
                                             hierarchy with the divider's register counted
four-state                 both      PASS    35 controls known after reset, 3,000 cycles
flat timing                both      FAIL    setup -725.2 ps (slow), hold -1.8 ps (fast), shift hold
                                             -324.3 ps
power ratio                both      PASS    idle 7.865 mW against full 346.49 mW, 2.3% (typical)
IR split                   both      FAIL    top 2.251% / 2.267% against 1.5%, slice 0.204% / 0.210%
scan enable                top       PASS    32 first stages take scan_en through buffers only
========================== ========= ======= ========================================================

The trunk check then changed to count ten regional gates and the divider's gate and register as
the cfg_clk source, and to print the trunk report. On run 68 its slow corner reads:

.. code-block:: text

   gate                   clock pin  target
   slice0 .. slice7, tag, events   72.4 to 74.0  max 180                PASS
   flops                     count      min      max     skew  target
   slice0 region             16946    595.9    731.2    135.4  max 640, skew 60   FAIL
   slice4 region             16228    610.4    655.7     45.3  max 640, skew 60   FAIL
   events region              3418    607.8    638.5     30.7  max 640, skew 60   PASS
   ungated branch              287    606.2    630.2     24.0  max 640, skew 60   PASS
   cfg_clk flops               413    621.8    637.2     15.4  max 640, skew 60   PASS
   across the hierarchy     137602    586.6    742.6    155.9  skew 120           FAIL
   rx_clk0 tree               2920    280.1    293.8     13.7  max 640, skew 60   PASS

The south row's regions span their relays (near the mean) and their slices' registers, which
stand behind the slice pins at up to 742.6 ps, so they fail on both limits. The fast corner
fails three rows and the typical corner four.

Gate-level runs
---------------

Run 61 is sign-off's gate-level item alone on run 55's layout, at two jobs (1 h 33 min): the
bench's twelve runs from three seeds and from all ones pass on the synthesized and the final
netlist, 96 runs in all. Each build took about 870 s in the simulator's front end and 24 to 48
minutes to compile, most of it one generated file that holds the bench's main initial block.
Run 31's build had been stopped by a signal from outside sign-off, not by its time-out.

Not checked
-----------

Sign-off's slack and clocks runs on run 63 were ended by the machine's memory limit and have no
figures. Sign-off's clocks check passes on runs 66 and 68 (its only failure is the open item
that it no longer needs), and its ir item on run 68 reads 1.846% on VDD and 1.892% on VSS at the
SRAM clock chains' buffers in the north strip, against 2.251% and 2.267% on run 55 at the relays'
root buffers, which are gone.
On run 68 the trunk report, the SLVT share (1.7%), the power ratio (2.3%) and flat timing ran
again; flat timing now also misses hold on the register file at the fast corner (-38.5 ps, 20
ends, against -1.8 ps on run 55), which sign-off's slack check of the top alone does not show.
