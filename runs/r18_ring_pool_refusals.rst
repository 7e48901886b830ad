Runs 88 to 96: ring and pool refusals, refusals through an rx reset, two rate and count fixes
==============================================================================================

Four defects of the slice were shown by directed cases at the ports with legal input. A full
ring and a full partial-header pool locked each other: 64 headers refused for the full ring kept
every pool slot, and the one segment that could complete the control PDU holding the oldest ring
slot was refused for want of a slot (design review S18). An rx reset dropped a refusal of a
segment's tail after its head had been placed, so the TCP engine sent the whole segment again
and it was dropped as old (S20, and S22 for the timing of the report). A type-0x03 header of HLEN
8 on a connection with the header digest on was never counted in CNT_RESERVED. A run of 24-byte
CapsuleResp PDUs at DATA_BYTES 16 whose boundaries fall inside the pieces cost 4.5 cycles a PDU,
60% of line rate, against the specification's 68%. The changes are in the framer, the output
stage and the ingress, and the slice and the top were laid out again at eight threads.

Fixes and cases
---------------

* A segment without a pool slot is processed and refused from the first byte of the header
  that it leaves unfinished (reason 3), like the full-ring refusal of a segment's tail. Only a
  continuation that starts inside a header begun by the segment ahead is still refused whole.
* An rx reset leaves the refusal crossing as it is. The rx side sends a refusal once its
  reset is released, and the core side answers the hold only when its pipeline is empty and its
  last refusal acknowledged, so every refusal reaches the port before ``rxN_ready`` rises. A core
  reset still drops them, and the rx side's fields now load only with a pulse.
* The fields cut compares an 8-byte header's end without the digest for type 0x03.
* A control header of up to 32 bytes whose record places no data is written in the record's
  own step.

The bench's cases were written from the defect reports and the rules, apart from the RTL, and
were run in the simulator on the RTL of commit d9ed352 (before) and of this commit (after):

============================== =========================== =====================================
Case (run)                     Before                      After
============================== =========================== =====================================
full ring against a full pool  all 65 control PDUs of each all complete, 1,648 to 3,136 cycles
(pool), rings of 2, 4 and 8    ring open after 20,000      after the last segment; the reason-3
                               cycles; W's 84 bytes        tail case refuses exactly the
                               refused with reason 3; 539  unfinished header
                               errors
tail refused for a full ring,  refusal lost at points 0 to every point passes; C's CapsuleResp
rx reset 0 to 79 cycles later  14 of 80 (C's CapsuleResp   reaches the ring
(rx_reset)                     never reaches the ring),
                               reported after the reset at
                               15 to 25; 41 errors
C2HTermReq of HLEN 8 with the  CNT_RESERVED rose by 0 for  counted, 15 of 15 in each form
header digest (errors)         15 PDUs in every form
CapsuleResp run behind a       0.602 and 0.620 of line     0.677, 0.677 and 0.678 (bound 0.677)
28-byte R2T, 7,200-byte and 8  rate (0.677 without the
to 64 KB segments (latency)    R2T)
============================== =========================== =====================================

The first layout of the mended RTL showed a standing bench check failing on the rx side's
fields, which then changed between two pulses while a refusal waited through a hold, and the
fields were made to load with the pulse (commit d00f1c9). With it, all twelve runs pass in the
simulator.

The formal check of the refusal crossing first failed its new property (``sent_before_ready``)
on the harness itself: the harness read the pipeline's busy input at a core edge's own step,
where the design's registers take the step before. With the harness fixed, ``make
check-refusal-crossing`` on this commit's RTL passes core_reset (9 min), any_reset (24 min)
and reach (22 min). Its back_to_back task, a reset meeting the end of an earlier handshake with
the core side's copy of the rx reset free, fails on ``stale_pulse`` after 26 min, as it failed
before these changes, and stays listed.

Slice layout
------------

The first layout (run 88) stopped at global route at -75.9 ps: the exact end-inside-a-header
test of the pool refusal lay on the cut position's paths into the record's sequence select, the
working state and the clock gate enables:

.. code-block:: text

   -75.89  u_framer.f_off[0] -> u_framer.c_seg_seq[15]
   -73.85  u_framer.f_off[0] -> clockgate$_333 (enable)
   -72.4   ... -> u_framer.f_expected[27]

The refusal is now taken when the last cut starts inside a held header that does not end in it,
and the record's refused sequence, length, reason and mode are finished in the second record
stage. Run 89 then met setup at global route within 3.4 ps. Its ECO resized seven cells for
setup, the legalizer moved their neighbours, and the 592 nets routed again left the tag answer's
port paths at -1.89 ps where the router had left +0.91 ps. The ECO stage now keeps the routed
database when it leaves setup missed and worse while hold met before, and run 89 ended at +0.91
ps (sign-off's slack check: setup +0.49 ps, hold +1.15 ps).

The ingress fix of the fields changed the slice again. Run 91 reads -2.85 ps in the flow after
routing, on ``pool_rdata`` into the tag request's tag through the early lookup's byte compares,
and neither the ECO's setup repair nor a trial at four times its price for area moved it (one
resize). The tag request's paths out had 38.5 to 72.9 ps in hand against the slice's budget, so
a trial clocked that register one skew stage late. That slice (run 92) met setup at +0.24 ps in
the flow and at +3.0 ps at sign-off, but the top on it (run 93) placed the tag request from
slice 3 to the tag unit at -36.7 ps with ideal clocks and -225 ps after its tree, over some 600
ps of repeaters, and its route stage stopped at -215.5 ps. The slice's output budget for the tag
request does not hold what the south row needs, and the stage was taken out. The slice is run 91
again (rebuilt identically), and sign-off's slack check on it passes all 30 items with setup
+0.23 ps and hold +6.3 ps (run 95): its extraction reads the same path 3 ps better than the
flow's. It has 99,088 cells, 11.7% of them SLVT.

Top layout
----------

Run 90 is the top on run 89's slice: flow -57.4 ps setup (slow) and -20.4 ps hold (fast), and
sign-off's slack check reads:

.. code-block:: text

   setup -55.1 ps, 75 ends, 1.408 ns in all
     u_pair_stage1.slice_reset_n -> u_pl_relay3.read_copy[2]
   hold  -26.4 ps (FF), -31.0 ps (FF, shift)  pl3_ready -> u_pl_relay3.left

Run 94 is the top on run 91's slice: placed at 0.00 ps with ideal clocks, -64.6 ps after the
tree, -91.5 ps at global route, and after the ECO -59.1 ps setup (slow) and -16.4 ps hold (fast)
in the flow, with 53,561 cells (2.0% SLVT) and no router violation. Sign-off's slack check on it, in CI's build (run 96), reads:

.. code-block:: text

   setup -49.1 ps, 58 ends, 0.790 ns in all   pl4_ready -> u_slice4/pl_ready
   hold  -23.7 ps (FF), -28.4 ps (FF, shift)   pl3_ready -> u_pl_relay3.read_copy[2]

============================ ================= ================= =================
Figure                       Runs 79 and 83    Runs 89 and 90    Runs 91, 94, 95
============================ ================= ================= =================
slice, flow setup            +0.80 ps          +0.91 ps          -2.85 ps
slice, sign-off setup/hold   +0.8 / +6.7 ps    +0.5 / +1.2 ps    +0.2 / +6.3 ps
slice cells, SLVT            99,232, 9.4%      97,639, 12.5%     99,088, 11.7%
top, sign-off setup          -108.4 ps, 96     -55.1 ps, 75      -49.1 ps, 58
top, sign-off hold           -49.9 ps          -31.0 ps          -28.4 ps
top cells, SLVT              51,898, 2.1%      53,257, 1.8%      53,561, 2.0%
============================ ================= ================= =================

The project's own checks on runs 91 and 94: SLVT (11.7% and 2.0%), scan shift through every
chain of both levels and the scan-enable check pass, and the power ratio reads 2.2% (7.81
against 353.4 mW of standard cells, typical corner, every pin annotated from the workload). The
trunk fails: gates 72.3 to 73.9 ps, north slices 604.4 to 651.4 ps, south regions 558.8 to 698.2
ps with 101.8 to 139.2 ps of skew, 139.4 ps across the hierarchy, SRAM leads 70.3 to 132.2 ps.
Flat timing fails: setup -717.4 ps from the FIFO storage on rx_clk into slice 4's context at
the slow corner, hold -33.0 ps (slow) and -12.4 ps (fast) on the register file, and shift hold
-303.0 ps inside the slices.

The project's own checks on runs 89 and 90: SLVT and scan shift pass at both levels, the
scan-enable check passes, and the power ratio reads 2.0% (typical corner, every pin annotated
from the workload). The trunk fails in the south row (slice regions 558.9 to 689.3 ps, up to
123.5 ps of skew, 130.4 ps across the hierarchy) and on the SRAM leads, and flat timing fails
as before (setup -695.0 ps at slice 4's context under the reset bound, hold -24.2 ps at FF on
the register file's read word, shift hold down to -293.9 ps).

CI
--

Run 96 is CI's clean build of commit 2a0d243 at four threads (the router at eight). It repeats
runs 91 and 94 exactly and sign-off's slack check of run 95, and passes 13 of 14 steps in 142
minutes: the bench build took 82 minutes (64 before the new cases), and sign-off's bench item
passes all 23 items with the twelve runs at 58 s together, over the 40 s that it advises. Its
mutant and coverage step failed at once, because a stopped earlier try of the same build had
left files in that step's folder. The step run alone on the same clone (run 97) passes in 61 minutes:
coverage 100% of lines and 99.4% of branches, and the top's mutant draw 27 of 30 and 15 of 20.
Its new survivors are ``!r_bypass`` inverted in the early lookup's valid (slice 7) and the
framer's header-state reset on a tail refusal stuck at 0 (``f_h2``, slice 1), beside the drain
guard, the ring marks' write and four older ones. None has a better test yet. With the bench
build at 82 minutes and this step at about an hour beside the layouts, CI takes some 145 to 150
minutes, against the 180 allowed.

Not checked
-----------

The slice's whole sign-off run, and the top's, were not made on this RTL, nor the top's
electrical, clocks and IR items. The rule that the
pool is never held by headers waiting on the ring is not met and stays listed: the mend makes
sure only that a full ring never waits on a segment that the pool can refuse. Design review
S19, S21 and S23 stay open. Run 92's skew stage was not kept. The slice meets sign-off's
setup by 0.23 ps while the flow reads -2.85 ps on the same path, so the next change of the slice
can tip it either way.
