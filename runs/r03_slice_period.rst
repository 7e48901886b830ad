Run 3: slice synthesized for the least period
=============================================

Run 2's slice netlist had been built for 1,510 ps, because synthesis relaxes a clock that it
judges out of reach. We changed the synthesis script to free the period at an area price
(``-tradeoff 8``, in ``tools/``) and counted the SRAM clock's 60 ps lead in the slice's read
budget, since the top's tree clocks each slice's SRAMs ahead of its flops. Both ran in a scratch
build folder on the same RTL.

=================================== ============ ========== ======== ============
Slice                               estimate     WNS (ps)   TNS (ns) cells
=================================== ============ ========== ======== ============
fixed 709 ps clock (run 2)          1,510 ps     -205.5     -39.8    68,647
period freed                        585 ps       -107.4     -7.4     73,847
period freed, SRAM lead counted     663 ps       -83.7      -8.5     71,432
=================================== ============ ========== ======== ============

A trial that also widened the rx and placement port budgets by 110 ps for the wires that cross
the other row made things worse (-200 to -265 ps): with the period freed, a fixed output budget
of 505 ps on ``pl_`` bounds the whole period (848 ps estimate). We kept the 40 ps share and leave
those crossings to the top, where each crossing wire gets a strong buffer in the spine.

The remaining worst paths at placement are the pool SRAM's read data into the placer's
outstanding-write logic (17 levels) and the ingress FIFO's byte counts into the context's bypass
compare. Both need RTL work. A clock tree and global route on this placement (same scratch
folder) gave -84.5 ps, and the route stage stopped before detailed routing, as its gate of
-15 ps requires; the worst path there was ``pl_ready`` into a leaf clock gate's enable.
