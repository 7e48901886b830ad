Runs 73 to 87: ten slice defects, the slice's outline and the rx crossings
==========================================================================

Ten defects of the slice were shown by directed cases at the slice's and the block's ports, each
with legal input: a stopped data PDU written back from a slice-wide register, the run start left
where it was by in-order data, a context read that raced the write buffer's drain, a teardown
window that stayed open while the slice idled, an iSCSI end summed a cycle after a segment
ended at the length fields, a full ring held by a control PDU waiting for its next segment,
corrupt headers skipped without their digest check, C2HTermReq framed with digests, a stale
refusal pulse after a core reset, and an extra cycle on every control header record. The RTL
changes are in the framer, the output stage, the context unit and the ingress. These runs lay
the changed slice out, then the top on it, at eight threads on one machine.

Defects and tests
-----------------

Each defect has a case in the bench, or for the refusal crossing a formal check, that was run
on the RTL of commit 6f54af8 (before the fixes) and on this commit's RTL. The bench of this
commit was run on the old RTL in the simulator with its print limit raised, so that every
error shows.

============================== ================================== ================================
Defect                         Case (run)                         On the RTL before the fixes
============================== ================================== ================================
stopped PDU's row (a to g)     ``stop_*`` cases (errors),         SKIP row missing, 20 errors
                               ``stopped PDU cut by an rx reset`` beside another stop, 17 at the
                               (rx_reset)                         PDU's end, 11 after close and
                                                                  open; 13 host bytes unwritten
                                                                  after the rx reset
run start                      ``run start after in-order data``  row reads run start 900 for
                               (ooo)                              700, 1,940 bytes unwritten
context read beside the drain  ``context read beside the drain``  slice 7: a DONE missing and 10
                               (order)                            bytes unwritten, a reason 1
                                                                  refusal
teardown window, closed drop   ``teardown, then open on an idle   5 and 9 errors,
                               slice``, ``teardown with the next  CNT_CLOSED_DROP reads 0 for 1
                               segment in flight`` (errors)
iSCSI end at the 8th byte      ``AHS header cut at byte 8``,      the following Data-In's 40
                               ``Data-In after the AHS header``   bytes unwritten, no DONE
                               (errors)
full ring                      ``control PDU waiting with a full  CTRL events missing, 148 ring
                               ring`` (order)                     bytes unwritten on each slice
corrupt headers                ``corrupt headers`` (errors)       HDR_DIGEST missing on 4
                                                                  connections
C2HTermReq                     ``C2HTermReq`` (errors), random    CTRL missing; in basic and
                               traffic (basic, core_reset)        core_reset, ring entries 8
                                                                  bytes long per digest
stale refusal pulse            ``make check-refusal-crossing``    fails (``stale_pulse``)
control header rate            control runs (workload)            60-byte run 97.47%, 72-byte
                                                                  runs 96.03% on every slice
============================== ================================== ================================

With this commit's RTL every bench run passes in the simulator (the twelve runs, about 1 to 2
s each), and the formal check's three tasks pass in 17 min 50 s. Its fourth task, back-to-back
resets of both sides, fails on the old and the new RTL alike, and is listed in the open items.
The rates in the workload run now read 100% for the 60-byte and 72-byte runs and 67.87% for
the 24-byte CapsuleResp run, where the specification's Event rate gives 67.70%.

Slice layout
------------

The fixes add cells, and the slice's outline had followed the synthesized area. Run 75 grew to
92.016 um across (20,323 um2, over the die-area goal's 19,850 um2 for a slice), its sign-off
slack read setup -0.09 ps on ``tag_resp_len[31]`` into ``cache_len[31]``, where hold repair at
global route had put four hold cells on a path with no setup to spare, and the top on it
overflowed at global route. Two changes followed:

* Hold cells that land on a path missing setup are taken out again wherever every hold check
  behind them keeps the ECO's 12 ps margin without them (run 76: none of four qualified, so the
  step changed nothing there, and setup read -2.53 ps in the flow).
* The outline stays at 207 by 8 sites, 89.424 um, the width that the first synthesis gave at
  62% utilization and on which the top's floorplan and the die-area goal rest. The slice now
  starts at 63.0%.

Run 77 (and run 79, its rebuild on this machine) meets the flow's timing at +0.80 ps and passes
sign-off's slack check on all 30 items (setup +0.8 ps, hold +6.7 ps), with 99,232 cells and
9.4% SLVT. The rx tree's mean arrival fell from 213 ps to 175 ps.

Top layout
----------

Run 77's top overflowed at global route in 1,131 places at the corners of the south port strip.
The rx crossings' repeaters were held, but repair buffered the driver's half of every north-row
rx wire anew and the legalizer stacked those buffers along the strip. The repeater's input net
is now held too, and the repeater itself stays free so that the return wires still take their
port buffers (run 78: no overflow, no router violation, 51,894 cells, 2.1% SLVT).

Run 78's sign-off slack is worse than run 71's:

.. code-block:: text

   setup -108.4 ps, 94 ends, 1.613 ns in all
     u_slice3/pl_valid (slice arc 387.5 ps)  ->  u_pl_relay3 slice_ready
   hold  -74.3 ps  rx_bytes[0] into slices 0 to 3 (-55 ps at FF), no hold cell placed
   shift hold -50 ps  pl0_ready -> u_pl_relay0 read_slot

The slice's ``pl_valid`` arc is some 30 to 40 ps later than before, so the relays of the south
row lose that much, and the rx inputs of the south slices take their hold repair where the strip
has no free row.

The top's ECO now pads a slice input pin that hold repair leaves under the margin with hold
cells in front of the pin, on paths with 300 ps of setup room, since the rows next to the south
row's rx pins were full. The south row's ``rx_bytes[0]`` took one cell each. A first try that
padded every pin under the margin also put a cell on ``pl5_ready``, which the legalizer moved
far enough to cost 150 ps of setup, hence the setup room. Run 80 is this commit's top without
the step (the same layout as run 78), run 82 the same database with it, and run 83 sign-off's
slack check on run 82:

.. code-block:: text

   setup -108.4 ps, 96 ends, 1.752 ns in all
     u_slice3/pl_valid 387.5 ps after the slice's clock pin, crossing14995, landing17113 221.4 ps,
     relay logic 235.7 ps including hold105525 (HB2xp67, 74.7 ps), u_pl_relay3.slice_ready
   hold -34.1 ps (SS), -45.4 ps (FF), -49.9 ps (FF, shift)  pl0_ready -> u_pl_relay0 read_slot

The hold cell on the ``pl_valid`` path pads ``pl_ready``'s short branch into the same gate of
the relay, so the trim step keeps it. Run 84 tried to move such padding onto the short branch:
the ECO took out every hold cell on a path that missed setup (41 of 49) and then walked each
hold miss back from its end to the first cell input with 120 ps of setup room. Only three ends
found one; 24 others, on the relays' read copies, ready, valid flags and ``pl5_ready``, had no
such input, because ``pl_ready``'s own cone misses setup. The run was stopped before routing and
the step was not kept.

=========================== ================= ================= =================
Figure                      Run 71 (before)   Run 78            Runs 79, 82, 83
=========================== ================= ================= =================
slice, sign-off setup/hold  +1.3 / +2.1 ps    +0.8 / +6.7 ps    +0.8 / +6.7 ps
slice cells                 97,479            99,232            99,232
slice width                 89.424 um         89.424 um         89.424 um
top, sign-off setup         -55.5 ps, 63      -108.4 ps, 94     -108.4 ps, 96
top, sign-off hold          -43.2 ps          -74.3 ps          -49.9 ps
top cells                   56,895            51,894            51,898
top, flow timer setup/hold  -                 -                 -85.7 / -39.6 ps
=========================== ================= ================= =================

Not checked
-----------

On run 82, sign-off's electrical item alone (run 85) reads slew over the limit at 133 pins at
the slow corner, 119 of them the pl crossings' landing buffers (worst 0.598 ns against 0.32 ns),
against 99 on run 68, and its clocks item passes all 13 items. The own checks read the trunk
(south row's slice registers up to 702.8 ps, 145.0 ps across the hierarchy), flat timing (setup
-716.3 ps on the reset pins, hold -40.6 ps), the power ratio (2.1%), the SLVT share (2.1% and
9.4%) and scan shift on both levels (pass). The ir item was stopped during its gate-level
activity run and has no figure for run 82.

The slice's whole sign-off run (run 81) passed lock, placement, design, size, structure, LVS,
equivalence, crossings, electrical, parasitics, slack, corners and grid, and was then ended by
the machine's memory limit while other runs shared the machine, so DRC, routing, IR, power,
clocks, the bench, gate-level runs, coverage and the slice's mutant draw were not reached and
the slice is not signed off on this RTL. Sign-off's routing, RTL, DRC, clocks, SDC, constrained and
exceptions items then passed alone on run 79 (run 87). Its goals item could not judge there,
since that partial run measured no die area (the die is 89.42 by 220.86 um, 19,750 um2, against
the goal of 19,850 um2). Its IR, power, gate-level runs and own mutant draw were not run again,
and the bench, coverage and the top's mutant draw passed in CI's build of the block (run 86).

The top's mutant draw (run 86) leaves two survivors in the new logic: the write buffer's drain
guard stuck at 1 in slice 7 (the drain race case depends on timing) and the ring marks' write
stuck at 0 in slice 2 (the full-ring case runs on slices 0 and 1 only). Neither has a better
test yet.

The 24-byte CapsuleResp run reads 67.87% on the RTL before and after the fixes, so no shortfall
below the specification's 67.70% was seen on runs of long segments. The specification's cost of
a control PDU (``B/DATA_BYTES`` cycles plus three, or four if that is more) gives 4.5 cycles for
24 bytes with ``DATA_BYTES`` = 16, 60.18% of line rate, while its Event rate section gives one
PDU every four cycles and the runs take four. The two statements disagree, and the cost formula
is left as an upper bound that was not derived again.
