Run 1: first synthesis of both levels
=====================================

The first synthesis of the full RTL at the slow corner, with leaf clock gating, all three Vt
flavors and registers kept, set the slice's datapath width and the number of scan chains.

Cell counts
-----------

================ ============= ========= ======== =========== =====================================
Level            DATA_BYTES    Cells     Flops    Plan        Synthesis estimate at 709 ps
================ ============= ========= ======== =========== =====================================
pdu_slice        32            80,076    17,971   35,000      missed by 200 ps
pdu_slice        16            69,358    17,437   35,000      missed by 145 ps
pdu (own cells)  (slices as    9,878     2,949    30,000      met, 0 ps to spare
                 black boxes)
================ ============= ========= ======== =========== =====================================

The 32-byte run is the synthesis of the make flow at the slice RTL of that hour; the 16-byte run
is the same script on the same RTL with the default changed in a scratch copy. A 16-byte
datapath is the value nearest the planned 35,000 cells, so the slice's default is 16. The slice is
still about twice the plan. The flops barely change with the width: the ingress FIFO (2,631 flops
of rx_clk), the write buffer, the pipeline's beat registers and the header assembly hold most of
them. We do not cut function to reach the estimate. The top's own logic is a third of its plan,
since the event queue and the register file came out smaller than budgeted.

Decisions
---------

* ``DATA_BYTES`` = 16. The pipeline then moves 180 Gb/s, which still carries 100 Gb/s with the
  margins derived in the specification.
* About 15,400 core_clk flops do not fit eight chains of at most 1,500, so the slice has two
  rx_clk and twelve core_clk chains (``scan_in[13:0]``), and the top 118 chains.
* The slice's locked cell budget is 70,000, and the size check allows 1.5 times that in the
  synthesized netlist, so 69,358 cells pass it with room for scan and repair.

Not checked in this run: equivalence of the netlists, gate-level simulation, and any timing
beyond synthesis's own estimate.
