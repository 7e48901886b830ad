Run 13: the top's clock tree stage ends
=======================================

The top netlist is run 11's (commit 204ba4f RTL, 10,285 cells), with the slice views of the
routed slice, six threads throughout. The runs started from the committed flow of commit
4c33b05, whose placement gave -295.9 ps at six threads (run 11 gave -373.7 ps at four).

Placement
---------

The legalizer moved 11,128 cells by more than 5 um (317,000 um in all, up to 270 um), and
the placement's wire length rose by 7%. Two causes stood out in the placed database:

* The pair channels carry soft blockages, and the legalizer keeps moved cells off them, so
  1,779 repair buffers that stood in the channels were pushed some 40 um into the spine.
* Repair puts a new buffer into its driver's region group wherever the buffer stands, and
  the legalizer then dragged such buffers up to 270 um into the region. Free buffers inside
  the centre column were thrown out of it (one went to the south strip, behind the INVx1 in
  the tag unit that drove 33 fF).

A step before legalization now lifts the channel blockages, takes cells that stand outside
their region out of its group and puts free cells inside a region into it. Total
displacement fell to 14,000 um and the worst setup path to -169.8 ps. The inverter that
drives every slice's ``core_rst_n`` had joined the clock root's region through one register
there, so the reset ran from the spine to the south edge and back to the north row. Gates on
a slice net no longer join a region, and that path went from -177 to -30 ps.

Clock tree
----------

The top has no rx register of its own, and the mean arrival that the port budgets count from
leaves out a hardened block's registers, so the rx budgets counted from the rx_clk port's edge.
That edge comes 74 to 265 ps (slow corner) ahead of the slice's rx_clk pin, and about 2,400 rx
ends missed hold by up to 170 ps. Hold repair stopped at the buffer limit (RSZ-0060). Behind the
tree, the budgets now count from each slice's rx_clk pin. The south lanes still need about
100 ps of hold delay at the slow corner, because the slice's own rx insertion stays counted
against the top, so hold repair may also take the HB delay cells.

====== =========================================== ========== ========== ========= ============== ======
Run    Change                                      WNS (ps)   TNS (ns)   Hold (ps) Overflow       Wall
====== =========================================== ========== ========== ========= ============== ======
base   committed flow, placement                   -295.9     -14.07     +26.7     -              53 s
p1     legalization step                           -169.8     -2.79      -         14 tracks      56 s
p2     reset driver out of the root's region       -171.7     -1.63      +29.5     13 tracks      56 s
c1     tree, committed constraints                 stops in hold repair (RSZ-0060)                153 s
c2     tree, rx budgets from the slice pins,       -266.0     -56.7      +1.5      GRT-0116 at    210 s
       delay cells for hold                                                        global route
====== =========================================== ========== ========== ========= ============== ======

The tree stage ended for the first time, with 5,520 hold buffers. ``core_clk`` registers lie
at 561.8 to 611.9 ps with 50.1 ps of skew, and the SRAM clock pins lead their slices by 67 to
75 ps (global-route estimates). The clock pin slew at the slices and SRAMs is 61 to 74 ps
against the 60 ps that the tree is built to, as in run 10. The worst ends after the tree are
the south row's ``pl_ready`` (-266 ps), the north row's pl outputs, where hold repair put an
HB3 and a buffer on ends that met hold by 34 ps before it (cause not found), and the event
and tag paths of the centre column.

Global route after the tree
---------------------------

Global routing stops (GRT-0116) with all of its overflow in the four pair channels (26,489
units); at the north-east channel's mouth 870 nets must cross against 1,033 tracks. A trial
on the same database with bits 32 to 127 of every slice's event data cut (3,970 nets, as a
32-bit event port would leave) routed with one track of overflow and the tightest spot at
101%. A 32-bit event port is therefore the next change, and it leaves little room for repair
at global route.

Not run: detailed routing, the typical corner, equivalence and the scan check on these
databases.
