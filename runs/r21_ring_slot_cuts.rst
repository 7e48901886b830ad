Runs 128 to 132: ring slots cut by a command or an rx reset, and aborts after a waiting control PDU
===================================================================================================

Three slice faults of the control ring, listed as design review S19, S21 and S23, were mended in
one change (commit f60c2e3) with a bench case each (commit 7256700). Every slot taken now gets
exactly one CTRL event. A close or an open of a connection whose control PDU waits, and an rx
reset inside a control PDU whose header ended in the aborted segment, give a CTRL event with the
cut flag (bit 44) for the slot. An abort of a segment that had completed the control PDU waiting
at its start writes back the row that the segment found, with that PDU's rest in section SKIP,
so the second delivery neither writes the slot again nor raises a second CTRL event. The abort
puts the ring mark back only while the PDU that waited at the segment's start is unfinished.

The abort's work is carried by one more record, sent down the record stages behind the
segment's cuts. The output stage raises the cut event from it after the PDU's ring writes, and
the record with a completed PDU carries the write-back and retires the segment in place of the
abort's retire. Commands read the row before an open or close writes it.

Bench cases
-----------

All four cases were written from the specification's new rules and the failing inputs, and run
in the simulator on the RTL of commit 6ead631 and on the mended RTL.

=============================== ========== ========================================= ============================================
Case                            Run        Before (6ead631)                          After (7256700)
=============================== ========== ========================================= ============================================
close or open of a waiting      pool       no event for slot 0; 1 of 4 (2 slots)     one cut event for slot 0, before CLOSED;
connection (S19)                           and 3 of 8 (4 slots) CapsuleResp          all CapsuleResp complete in 120 to 232
                                           complete in 3,000 cycles                  cycles
rx reset inside a control PDU   rx_reset   no event for slot 0, the ring is never    cut event for slot 0, the second delivery
begun in the segment (S19)                 released                                  completes in slot 1
rx reset after the segment      rx_reset   row still CTRL, the R2T's 84 bytes        21 points (0 to 60 cycles, 1,500 to 3,000
completed the waiting R2T (S21)            written into slot 0 again, second CTRL    data bytes): one CTRL, no later ring
                                                                                     write, the C2HData placed with its DONE
rx reset after a teardown (S23) rx_reset   third CapsuleResp refused, reason 8       it waits and completes 80 cycles after
                                                                                     the ring is released
=============================== ========== ========================================= ============================================

The first run of the close case on the mended RTL failed with ``pl_valid`` unknown: the cut
event of a command was never written into the slice's event queue, whose entry then held
unknown bits. The queue write now takes the cut flag as it takes the others. All twelve bench
runs then pass in the simulator, pool in 9 s and rx_reset in 8 s.

Layout
------

Run 128 was the first layout of the change. It stopped at global route with setup at -59.5 ps.
The worst ends were the pool read data into the tag request and, inside the slice, the framer's
distances (``f_to_e`` -23 ps against +38 ps on run 124 for the same end). The abort had first
set the framer's working state to the restored row, which put another arm on the muxes of
``f_to_e``, ``f_to_h`` and their neighbours. The restored row now comes from registers of its
own (``f_start_left`` and the segment's sequence), and the abort record's fields are forced in
the record stage, off the working state.

Run 129, on that RTL before the event queue fix, routed at +4.35 / +7.85 ps and was set aside.
Run 130 is the committed RTL:

.. code-block:: text

   router violations: 0
   slow  setup WNS    -2.90 ps  hold WNS    17.63 ps
   fast  setup WNS    91.79 ps  hold WNS     7.10 ps
   SLVT cells: 9794 of 100102 (9.8%)
   kept: 4_route, since the ECO left setup at -2.90 ps against -2.90 ps before

The two failing ends are the tag answer (``tag_resp``) into the output stage's lookup cache
(``cache_fresh`` -2.90 ps, ``cache_current`` -2.24 ps), the window between setup at the slow
corner and hold in shift mode that the earlier records describe. The flow's own timing is not
sign-off's: on run 91 the pool read data into the tag request read -2.85 ps in the flow and
+0.23 ps in sign-off's slack check (run 95).

Sign-off and ECO
----------------

Run 132 is the slice's whole sign-off run on run 130, with ``--record``. Two items failed early,
both on the layout:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 858 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ctx_rdata[26]
   FAIL  slack        29 of 30 items passed, 864 s
           fail setup/func/SS: -0.003944 ns (at least 0), tag_resp to u_placer.cache_fresh$_DFFE_PP_/D;
           2 of 40150 endpoints miss, by 0.00634 ns in all

Setup repair at placement had rebuffered the net of ``ctx_rdata[26]`` and left the port driving
an XNOR and an inverter; every stage after it kept that. The ECO stage now puts an input buffer
back on every input port that drives anything but buffers, in a level that buffers its inputs
(commit 2e73143). The tag answer's valid bit reaches the lookup cache's registers, which clock
45 ps ahead of the mean arrival that the port's 470 ps budget counts from, through the input
buffer, a repeater and three small gates, and the ECO's setup repair had found nothing: it kept
the routed database at -2.90 ps. The slice now names ``tag_resp`` as a fast cone, whose 16 cells
on paths into registers take SLVT.

Run 133 is that ECO on run 130's routed database, then the finish stage and the views:

.. code-block:: text

   eco: 16 cells behind tag_resp made SLVT
   eco: 1 input ports buffered again: ctx_rdata[26]
   after:  slow  setup WNS     4.32 ps  hold WNS    20.41 ps
   after:  fast  setup WNS    95.69 ps  hold WNS    11.53 ps
   SLVT cells: 9810 of 102152 (9.6%)

Run 134 is sign-off's layout items on run 133, in a build folder of its own:


.. code-block:: text

   PASS  lvs          7 of 7 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 1170 s
   PASS  slack        30 of 30 items passed, 1173 s
   PASS  routing      6 of 6 items passed, 1935 s
   PASS  drc          3 of 3 items passed, 3109 s

The worst slacks are setup +4.4 ps at the slow corner and hold +10.7 ps at the fast corner
(+6.0 ps in shift mode). Its clocks item had not ended at landing; on run 130 it passed 13 of 13
(run 132).

Run 132's other items passed as far as it went: lock, placement, size, structure, design, lvs,
grid, parasitics, equiv, corners, crossings (9 of 9), rtl, exceptions, constrained, clocks (13 of
13) and sdc. It was stopped at landing in its bench, mutant, gate-level, power and IR items. Its
bench item cannot pass on that commit, for the reason below.

Not run
-------

No whole sign-off run of the slice was made on run 133: one takes about three hours on this
machine, more than was left before landing. The items of run 132 that do not depend on the
layout judge the same RTL and bench; its layout items judge run 130, which run 133 changes in the
cells named above (and 56 hold cells made LVT) and the wires of 888 nets. The top was not laid out on its own on this slice; CI's clean
build of commit 2e73143 (run 135) builds both levels. Its slice repeats run 133 (sign-off's slack check 30
of 30), and its layout, equivalence and early sign-off steps passed as far as they had come at
landing. Its bench item failed in Verilator on the pool and rx_reset runs:

.. code-block:: text

   BENCH ERROR 3447.867 ns: ev: unexpected event type 5 slice 0 conn 250 ... w1 0x00001000 ...
   BENCH ERROR 6106.972 ns: close of a connection whose control PDU waits, ring of 2 slots:
     missing event (cut control PDU) type 0 slice 0 conn 0 ...

The model built the cut event's expectation with a function call as a constructor argument,
which Verilator passes as 0; a small Verilator test showed it, and building the word first gives
the right value there. Commit 2d6e377 mends the model. Run 136, sign-off's bench item alone on a
clean clone of that commit, had not ended at landing.
