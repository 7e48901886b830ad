Run 2: first placement of both levels
=====================================

Both levels were floorplanned and placed at full size on commit 0c55905, the slice with its
fourteen scan chains stitched by location and the top with the eight slices as macros from the
placed slice's views. Timing is at the slow corner with ideal clocks and placement parasitics.

================ =========== ============ ========== ================= ======================
Level            WNS (ps)    TNS (ns)     hold (ps)  global overflow   area, utilization
================ =========== ============ ========== ================= ======================
pdu_slice        -205.5      -39.8        -6.9       2 tracks          11,514 um2, 65.3%
pdu              -1,859.7    -3,908.7     +3.1       1 track           198,276 um2, 69%
================ =========== ============ ========== ================= ======================

The slice is 80 x 221 um, its height set by the SRAM column of 219.6 um; the top is 570 x 504 um,
aspect 1.13. Both pass the floorplan check (pin sides, keep-outs, orientation, chains) and early
sign-off.

Slice
-----

The worst paths run from the ingress FIFO's byte counts into the context's bypass compare
(``u_context.youngest_end``), and from the pool SRAM's read data into the placer. Synthesis had
judged the 709 ps clock out of reach and relaxed it to 1,510 ps (its note FLOW-042), so the
netlist was never built for the period. Freeing the period at a price of 8% area for 1% of
period gave a 585 ps estimate and a placed miss of 107 ps (run 3).

Top
---

The worst path started at the event queue's grant register and crossed the die twice through
chains of small repair buffers before it reached the store, because the flat netlist let the
queue's gates drift away from its flops. The register file's read data from the slices
(core_clk to cfg_clk, -640 ps) and the tag requests into the tag SRAM address (-1,092 ps in the
first pass) were the next groups. Runs 4 and 5 took these on.

Not checked here: hold at the fast corner, the clock tree, routing and any sign-off beyond the
early checks.
