Runs 50 to 56: the top's placed timing, surplus hold cells, and the relays' window
==================================================================================

The top placed with every functional end met, but three scan-data hops read -194.3 ps in the
functional mode, so its placed timing stood outside the 5% target. These runs close that, and
then look at why the top's sign-off setup and hold still miss around the relays and the event
port. All are rebuilds of the landed scripts from a clean build folder, the flows at eight
threads with the router at eight, on one machine.

Scan order
----------

Chains were stitched in a serpentine over 2.7 um horizontal bands across the whole die. The
top's flops stand in the centre column, the two pair channels, the spine and the port strips,
with slices and SRAM columns between them, so nearly every band crossed the die. The worst hop
ran from ``u_clocking.u_wptr_sync.stage2[8]`` at x = 470.6 um to ``stage2[5]`` at 135.3 um,
over slices 1 and 2, with its repair buffers legalized off the slices:

.. code-block:: text

   load_slew48893/Y (BUFx4f)   47.63 fF   181.46 ps slew   218.52 ps
   load_slew48892/Y (BUFx4f)    9.87 fF    51.54 ps slew   194.71 ps
   u_clocking.u_wptr_sync.stage2[5]/SI                     -194.25 ps   (run 50's baseline)

The top now takes each next flop by distance (``nearest_order`` in ``flow/scan.tcl``, from the
first chain input), so a chain stays in its channel or column until that has no flop left.
Chain hops fell from 20.6 mm to 11.0 mm in all, the 335 um hop over two slices is gone, and
the longest hop left is 285 um.
With that alone (run 50) the placed top read -41.5 ps on one end, a tag request of slice 3
whose repair buffers were legalized into the south port strip and then the spine:

.. code-block:: text

   rebuffer41252  433.5, 3.0 um   rebuffer55890  389.8, 3.0 um   rebuffer55891  373.3, 227.3 um
   rebuffer55892  343.9, 102.3 um   u_tag.landed_tag[35]  292.9, 100.2 um    -41.47 ps

Run 51 repairs setup once more after legalization, from the buffers' real places. That pass
only resized cells and took the placed top to 0.00 (TNS 0, hold +21.9 ps with ideal clocks,
no global-route overflow). It is the top that this commit builds.

============================ ============== ============== ==============
Placed top (flow, SS)        Baseline       Run 50         Run 51
============================ ============== ============== ==============
WNS                          -194.25 ps     -41.47 ps      0.00
TNS                          -0.433 ns      -0.041 ns      0
chain hops                   20.6 mm        11.0 mm        11.0 mm
============================ ============== ============== ==============

The baseline is this machine's rebuild of commit 9485820, which repeats CI's run 49 exactly.

Sign-off slack of run 51
------------------------

Run 51's final top routes with no violation (56,532 cells). Sign-off's slack check reads
setup -90.7 ps on ``ev_ready`` into ``u_ev_port.ev_data`` (212 ends, 11.0 ns in all), output
setup -26.0 ps on relay 0's outputs (35 ends) and hold -29.7 ps on ``pl1_ready`` into relay 1's
``read_slot`` in shift mode at the fast corner (-25.0 ps in the functional mode), close to run
49.

Two kinds of end are left, and they differ:

* ``ev_ready`` into the event port carries five hold cells, three on the stem and two at the
  end (about 150 ps at the slow corner), but sign-off reads +67.4 ps of hold there at the fast
  corner. The relays' outputs also carry hold cells with +60 ps of hold. Hold repair at global
  route had read the clocks from estimates that the routed wires do not bear out.
* ``pl_ready`` into the relays is a closed window. With the reference register's late arrival
  at the slow corner and the relay's early arrival at the slow corner, the path has 248 ps for
  setup. With the reference's early arrival and the relay's late arrival at the fast corner it
  needs 104 ps for hold. The relay's clock comes 55 ps after the reference at the fast corner,
  but level with it at the slow corner, because its branch is mostly wire (a ``trunk_side``
  stage is 42 ps at SS and 34 ps at FF) while the reference's is mostly cells (a ``clkbuf``
  stage is 34 ps at SS and 20 ps at FF). Port buffer, hold cells and two gates scale by about
  2.4 between the corners, so no padding meets both.

.. code-block:: text

   pl1_ready to u_pl_relay1.read_slot       slow: 248 ps allowed, 267 ps taken   -18.9 ps
                                            fast: 104 ps needed,  76 ps taken    -26.6 ps

Surplus hold cells
------------------

The ECO stage now takes out a hold cell on a path that misses setup, when every hold check
behind it keeps 10 ps after losing the cell's own fast delay (``trim_hold_cells``). Run 54 is
run 51's routed top through that ECO: 308 of the 343 hold cells on failing paths went, and the
ECO's hold repair then met hold in the flow at both corners. Run 55 also takes out cells that
stand before a branch point on a path that misses by more than 20 ps, leaving hold repair to
pad only the branches that need it; it took out three more.

============================ ============== ============== ==============
Top, sign-off slack check    Run 51         Run 54         Run 55
============================ ============== ============== ==============
setup, SS                    -90.7 ps,      -109.6 ps,     -94.1 ps,
                             212 ends,      214 ends,      185 ends,
                             11.0 ns        6.5 ns         4.6 ns
worst setup end              ev_ready to    pl1_ready to   pl1_ready to
                             ev_data        read_slot      read_slot
output setup                 -26.0 ps,      -23.9 ps,      -23.4 ps,
                             35 ends        2 ends         2 ends
hold, every mode and corner  -29.7 ps       -21.1 ps       -21.8 ps
hold, functional, FF         -25.0 ps,      -16.4 ps,      -17.1 ps,
                             47 ends        44 ends        40 ends
hold, functional, TT         -8.4 ps        passes         passes
============================ ============== ============== ==============

``ev_data[68]`` went from -90.7 ps to -34.5 ps in run 54, as its two end cells went. The three
on the stem stayed, since another branch behind them has little hold in hand. The worst end
is now ``pl_ready`` into the relays, where the ECO's hold repair padded the closed window
further.

Stopped
-------

* Run 52 leaves the trunk's chains at the default rule, so that every estimate prices the
  width that the router draws. The tree stage read -98.9 ps against -90.1 ps, global route
  -135.0 ps against -82.6 ps, and detailed routing left 21 shorts in relay 2's strip, on which
  extraction stopped the ECO.
* Run 53 shortens the slice and side branches' steps from 120 um to 60 um, so that they are
  more cell than wire. Every region's mean rose by 90 to 100 ps at the tree stage (strip means
  591 to 675 ps against 506 to 573 ps), and the gap between a side branch and its slice at the
  slow corner moved by 8 ps or less. It repeats what runs 42 and 43 found at 40 um, and was
  stopped after the tree stage.

What is left
------------

The relays need a clock that scales between the corners as the reference's does, or a
reference that they can follow. Neither padding nor trimming cells on the data side opens the
``pl_ready`` window. Run 56, CI's clean build of commit 584ca1d, repeats run 55 exactly.
