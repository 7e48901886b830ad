Runs 98 to 116: ring slot after a header that ends its segment, 8-byte headers, rx hold at the slice pins
==========================================================================================================

Two defects of the slice were shown by directed cases at the ports with legal input. A control
header of up to 32 bytes that ended its segment, and whose record placed no data, was written in
its record's own step, but the row written back took the previous control PDU's ring slot. A
later segment of that connection, with another connection's control PDU in between, then wrote
its data into the other PDU's slot and gave that slot in its CTRL event. A segment that ended
with a complete 8-byte header (type 0x03 with HLEN 8, or HLEN 8 without the header digest) kept
the segment's spare pool slot, and the row after it was HEADER or SKIP with no bytes left instead
of SKIP with the PDU's bytes or HEADER at the next PDU. The changes are in the output stage and
the framer, and both levels were laid out again at eight threads.

Fixes and cases
---------------

* The output stage gives the row and the CTRL event the same slot, the producer index while
  the record is in its header step (``record_slot``).
* A fields cut that ends an 8-byte header holds no pool slot and leaves the header unheld, so
  the row is SKIP with PLEN - 8 bytes left. A PDU that ends with its fields cut writes a HEADER
  row at the next PDU's start.

The bench's cases were written from the defect reports and the specification, apart from the
RTL, and were run in the simulator on the RTL of commit b871181 (before) and on this commit's
RTL (after). Both are in the errors run, which now takes 15.0 us of simulated time (12.5 us
before).

======================== ======================================== ============================
Case (errors run)        Before                                   After
======================== ======================================== ============================
ring slot after a cut    all 12 variants fail (cut at the         passes, 12 variants
                         header's end or in the gap, four digest
                         settings, 1 to 150 data bytes,
                         C2HTermReq): the row reads slot k for
                         k+1, B's data land in A's slot, the CTRL
                         event gives k
pool after 8-byte header the control passes; types 0x03 and 0x05  passes, 5 variants
                         keep the slot (3 bytes of another
                         connection refused, reason 3), rows
                         HEADER or SKIP with 0 bytes left
======================== ======================================== ============================

The first mend (commit e6c9dad) still wrote a C2HTermReq of HLEN and PLEN 8 back as SKIP with no
bytes left: its fields cut marks the sum of an iSCSI header as still to come, which the row test
took for every pending header. The new case caught it, and commit e7dfa14 leaves only the iSCSI
case out.

Slice layout
------------

Run 98, the slice on the first mend, placed at -45.8 ps and left -53.9 ps after the tree. The
worst path was the row's SKIP distance, which took the iSCSI settle sum and then subtracted a
merged run in series. A merging cut is never a fields cut, so its row now takes the plain
distance (commit f4100a7), and run 99 placed at -1.3 ps. Run 99 ended at -3.05 ps in the flow,
and sign-off's slack check (run 101) read -3.17 ps on ``tag_resp`` into ``u_placer.cache_fresh``.

Run 105 is the slice on the final RTL with the rx constraint below. It ended at -1.36 ps in the
flow, and sign-off (run 107) read:

.. code-block:: text

   fail setup/func/SS: -0.001226 ns, tag_resp_addr[14] to u_placer.cache_addr[78]$_DFFE_PP_/D;
        2 of 39916 endpoints miss, by 0.002109 ns in all
   hold, shift mode, FF: u_placer.cache_addr[76] +5.3 ps, cache_addr[10] and [12] +5.6 ps

The tag answer's inputs have a window of about 6 ps at sign-off, between setup at the slow
corner and hold in shift mode at the fast one. The ECO's own hold cell on that path
(``hold59347``, BUFx2) had taken setup from +6.3 ps to -1.4 ps. The ECO stage now swaps hold
cells on paths under the setup margin to the LVT cell of the same size where every hold check
behind the cell keeps 8 ps in the flow's timing (commit 7dd813d). Run 108 is that ECO on run
105's routed database: 76 hold cells swapped, +2.23 ps setup and +10.44 ps hold in the flow, no
router violation, 102,232 cells with 10.4% SLVT. Sign-off's slack check on it (run 109) passes
all 30 items with setup +3.07 ps and hold +5.38 ps. Sign-off's clocks item on run 105, whose tree
run 108 keeps, passes 13 of 13 in 2,558 s, and its electrical, routing, sdc, constrained and
exceptions items pass on run 108 (run 113).

rx hold at the slice pins
-------------------------

Run 100, the top on run 99's slice, stopped in detailed routing at 664 violations, all in the
south port strip between x = 100 and 200 um (shorts and end-of-line spacing on M2, M4 and M6),
and its ECO stopped on the shorts (RCX-0577). Repair at global route had padded 630 ends for hold
with 2,863 cells and then 2,857 ends with 3,675 more, some 2,300 of them plain buffers. The rx
pins alone had 4,032 hold cells (2,735 in run 94). A slice's view asked for 51 to 63 ps of hold
at its rx pins at the fast corner (78 ps at the slow one), while the top's rx data reach those
pins about with the clock, so every rx bit took three to five cells in the 4 um strip. Run 102
left out the setup repair's finish at global route: the same two hold passes followed and the
route stalled again, so that change was taken out.

The slice now takes its rx inputs up to 80 ps before its mean rx_clk arrival (commit 9ed4962),
and keeps their hold cells behind its pins. Its views then ask for -25 ps (fast) and -77 ps
(slow) at ``rx_data[134]``. On run 105's slice, the top's hold repair after the tree padded 12
ends with 30 cells (1,933 ends with 3,825 cells on run 99's slice), and the detailed route ended
clean (run 106).

Top layout
----------

Run 110 is the top on run 108's slice: detailed routing clean, -52.4 ps setup (slow) and -21.2
ps hold (fast) in the flow after the ECO, 48,477 cells with 2.1% SLVT. It has about 3,700 hold
cells, none at the slices' rx pins, against about 8,000 in run 94 (3,175 at the rx pins). The misses are the ones
listed before, ``pl_ready`` into the relays' read copies and the north slices, and ``cfg_phase``.
Sign-off's slack check on it (run 112) reads:

.. code-block:: text

   setup  -58.7 ps, 26 ends, 0.465 ns in all   u_slice0/pl_valid -> u_pl_relay0.slice_ready
   hold   -27.0 ps (FF), -32.2 ps (FF, shift)  pl0_ready -> u_pl_relay0.read_copy[4]
   hold   -0.3 ps (SS)                          pl2_ready -> u_pl_relay2.read_copy[6]

============================ ================= ================= =================
Figure                       Runs 91, 94, 95   Runs 99 to 101    Runs 108 to 112
============================ ================= ================= =================
slice, flow setup            -2.85 ps          -3.05 ps          +2.23 ps
slice, sign-off setup/hold   +0.2 / +6.3 ps    -3.2 / +3.1 ps    +3.1 / +5.4 ps
slice cells, SLVT            99,088, 11.7%     100,417, 10.3%    102,232, 10.4%
top, detailed route          clean             664 violations    clean
top, flow setup / hold       -59.1 / -16.4 ps  -                 -52.4 / -21.2 ps
top, sign-off setup          -49.1 ps, 58      -                 -58.7 ps, 26
top, sign-off hold           -28.4 ps          -                 -32.2 ps
top cells, SLVT              53,561, 2.0%      -                 48,477, 2.1%
============================ ================= ================= =================

Sign-off's electrical item on run 110 (run 114) reads slew over the limit at 118 pins at the slow
corner (116 at the others), 113 of them the landing buffers of the south row's pl crossings at up
to 0.514 ns against 0.32 ns (133 pins and 0.598 ns on run 82); capacitance passes. Its clocks item (run 116) passes 12 of 13 items: at the fast corner relay 3's
registers stand up to 37.2 ps from the mean clock arrival against 35.45 ps (16 of 3,000 port
registers over).

The project's own checks on runs 108 and 110: SLVT (10.4% and 2.1%), scan shift through every
chain of both levels and the scan-enable check pass, and the power ratio reads 2.0% (7.01
against 350.4 mW of standard cells, typical corner, every pin annotated from the workload). The
slice's trunk passes. The top's trunk fails: gates 72.2 to 74.0 ps, north slices 590.2 to 646.8
ps, south regions 572.4 to 696.6 ps with 82.8 to 116.7 ps of skew, 124.2 ps across the
hierarchy, SRAM leads 52.6 to 127.8 ps. Flat timing fails: setup -717.6 ps from the FIFO
storage on rx_clk into slice 5's context at the slow corner, hold -37.2 ps (slow) and -32.2 ps
(fast) on the register file, and shift hold -321.1 ps inside the slices.

CI's first clean build of these changes (run 111, commit 54e22f3) failed sign-off's bench item:
the errors run ended on its watchdog, because Verilator takes a method call inside an
assignment pattern as 0, so the ring slot case drew CapsuleResp PDUs without data and lost its
beat count. The simulator had given the drawn values. A small Verilator test showed the pattern
at 0 and the element-by-element form right, and the two new cases now draw their lengths element
by element (commit b46395c). Run 111 was stopped there. Run 115, CI's clean build of commit
b46395c, passes all 14 steps in 86 minutes and repeats runs 108, 109, 110 and 112 exactly:
sign-off's bench item 23 of 23 with the runs at 45 s, the top's mutant draw 27 of 30 and 15 of
20 (the same eight survivors), coverage 100% of lines and 99.7% of branches.

Not run on these layouts: the whole sign-off run of either level, the top's IR item, and ``make
handoff``.
