=============
Design review
=============

Before design work started, the plan was given with the requirements to three reviewers who
had no part in it. Each looked for one kind of failure across the whole design (ordinary
operation, limits and errors and mode changes, and the budgets), worked concrete cases through
the plan, recomputed its budgets and reported only faults shown by a failing case. Twelve
distinct faults came back, three of them found twice, and they are R1 to R12 below. The
corrected plan was reviewed a second time, and that review returned six cases, numbered S1 to
S6 here. A third review, of the tag fence by index, the tag path's two registers and the reset
and overlap rules, returned S7 to S10. A review of the change to a 32-bit slice event port, with
its placement relays, speculative tag lookup and lane-pair stages, returned S11 to S14. A
random stress run of refused, old and in-order segments on all eight slices, kept outside the
project's bench, showed S15, and the bench's pool cases written for it showed S16. Reading the
ingress FIFO's reset handshake while a surviving mutant was studied showed S17. A review of the
full-ring refusal (reason 8) and of the refusal crossing's clear under resets, by cases worked on
paper against the specification and the RTL, returned S18 to S23. The severity of S1 to S23 is
our own grading. The plan was fixed for every one of them.

Each finding names the testbench run (``+test=NAME``) or the layout run that shows its fix, and
the result of that run in the sign-off build of the bench at the commit named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 13 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A C2HData header in a segment's first beat, with all eight slices and a host tag write
       at the arbiter, reached placement after 19 to 22 cycles against 18.
     - serious
     - The context read is counted, the tag request goes out beside the header digest, the SRAM
       output is used without capture and the address add is in the output stage. Host tag
       accesses take free cycles and are forced only after 64, so a lookup waits at most 8. The
       worst case is 17 cycles.
     - test=latency, the specification's cycle table
     - the run passes in the sign-off bench (commit 6931660), 16 cycles under contention; the fence now drops only the fenced tag's answers (S7 to S10). The cycle table misses the bound at the longest wait (c19), after the tag path took two registers to cross the die; open
   * - R2
     - The context fields needed 139 to 155 bits in the 128-bit row, and the run row had no room
       for a length.
     - serious
     - 22-bit lengths and offsets, the tag index in the context, pool slots found by connection
       match, digests checked by residue and a 16-bit run start. PDUs of 4 MiB, offsets reaching
       4 MiB and runs reaching 64 KiB are not placed.
     - test=errors
     - passes (commit 9851ea4)
   * - R3
     - A CapsuleResp ring write waited 10 cycles for ``pl_ready`` while its event left in about 4,
       so the host read a slot not yet written.
     - serious
     - DONE and CTRL events leave only after the handshake of the PDU's last placement write,
       and the DMA keeps the order of placement writes to memory.
     - test=order
     - passes (commit 9851ea4)
   * - R4
     - A beat of header, header digest and data took three cycles, eight 28-byte PDUs took 24
       cycles instead of 16, and back-to-back one-beat segments stalled on the write-back.
     - serious
     - Cuts only at PDU boundaries, separate masked header and data CRC trees, an 8-entry write
       buffer with bypass, and the tag contention stall stated in the throughput rule.
     - test=latency, test=workload
     - passes (commit 9851ea4): eight one-beat segments drain in 18 cycles against the rule's 17, within the bench's allowance of 2; line rate 100%
   * - R5
     - 512-byte reads on every slice at 100 Gb/s need about 184 M tag registrations a second,
       more than the AXI4-Lite port can write.
     - serious
     - The specification states the registration limit (39.2 M commands a second) and the
       command size above which line rate holds (2,552 bytes).
     - test=tags
     - passes (commit 6931660); its registration figures are upper bounds
   * - R6
     - After a core reset the gates closed during the tag sweep, the sweep stopped part-way, and
       the ports waited for it with nothing left to reopen a gate.
     - serious
     - A running sweep holds every gate open, and the ports and lookups open on a registered
       all-sweeps-done.
     - test=core_reset
     - passes (commit 9851ea4)
   * - R7
     - A core reset alone cleared only the FIFO's read pointer, and an rx reset with the slice
       gated left it stale, so beats were replayed or 11 entries read from an 8-entry FIFO.
     - serious
     - Both FIFO sides are reset by handshake, each reset is synchronized into the other domain,
       and the abort event goes through a pending flag.
     - test=rx_reset, test=core_reset, test=resets_random
     - all three pass (commit 6931660)
   * - R8
     - ``cfg_rst_n`` stopped cfg_clk, so the register file never left its synchronous reset or
       restarted from a runt pulse.
     - serious
     - A core_clk synchronizer holds and restarts the divider, the cfg_clk synchronizer releases
       two cfg_clk edges after the restart, and core reset no longer stops cfg_clk.
     - test=cfg_reset
     - passes (commit 6931660); the earlier miss was the bench's AXI master sending a write queued before the reset
   * - R9
     - A connection closed with half a header, or a segment aborted after taking a slot, kept
       the slot, and after 64 leaks no header could be split.
     - serious
     - Slots are freed on close, open and teardown, and a slot is committed only with its
       segment's write-back. The message model checks that no slot leaks.
     - test=pool
     - passes (commit 9851ea4)
   * - R10
     - About 1,900 nets crossed the 30 um spine against 1,093 M4 and M6 tracks.
     - serious
     - Tag unit, event queue and register file move to the center column, slice control moves
       into the slices behind a narrow bus, and the spine is sized from a track count at 70%
       use (49 um, at least 45 um).
     - the top's global route, without overflow
     - not met: the south port strip was cleared (131 to 2 tracks, run 9), but after the clock tree the two pair channels overflow (628 to 635 nets at each mouth against about 540, run 10); listed as open
   * - R11
     - The divider on the ungated branch put cfg_clk flops near 780 ps against the 640 ps
       insertion target.
     - serious
     - The divider takes an early tap of the root and the cfg_clk tree is balanced into the core
       window.
     - trunk report after clock tree synthesis, flat timing of core_clk and cfg_clk paths
     - met on global-route estimates (run 10): cfg_clk registers 608 to 612 ps inside the core_clk window of 597 to 630 ps; the routed trunk is not yet checked
   * - R12
     - Hold buffers at about 6,000 SRAM inputs and buffers at the ports make the placed top about
       twice its synthesized size.
     - minor
     - SRAM clock pins run 60 to 80 ps ahead of the slice flops, and the top is budgeted as
       placed, with channel room for the hold cells.
     - placed and routed cell counts of the first full layout pass
     - the routed slice has 96,742 cells (74,976 synthesized, hold buffers included, run 11); the top's clock tree stage stops in hold repair at the buffer limit, so its hold-repaired count is open
   * - S1
     - A segment lost on the network made the next one fall outside the run rules. It was only
       reported, never delivered again, so the connection could not advance. A segment refused
       for lack of a pool slot was lost in the same way.
     - serious
     - Refused segments are reported on ``rxN_refuse_`` and the TCP engine delivers them again,
       in order, once the gap is filled.
     - test=ooo, test=pool
     - pool passes; ooo passes in the simulator since the reference model allows the writes ahead of the run (commit of this change listed in runs/runs.rst), and is listed until it lands
   * - S2
     - The control ring had no consumer index, so a slice wrapped and overwrote responses that
       the host had not read, and a completion was lost.
     - serious
     - RING_CONS per slice. The slice waits while the ring is full before a PDU's first write,
       and RING_CONS writes are accepted during the wait. A PDU that would wait while another
       connection's control PDU holds a slot and waits for a later segment is refused with
       reason 8 instead.
     - test=order
     - passes (commit 9851ea4)
   * - S3
     - A header completed by a segment that an rx reset then aborted had already freed its slot,
       so the header came back without its first bytes. A header digest failure in an aborted
       segment lost its closed mark.
     - serious
     - A completed header frees its slot only with the write-back of the segment that completed
       it, an aborted segment leaves the pool as it was, and the closed mark is written even
       when its segment is aborted.
     - test=pool, test=rx_reset
     - passes (commit 6931660); both model counterexamples are directed cases in test=rx_reset and test=order
   * - S4
     - Writes held in the output buffer after the host invalidated their tag went into a buffer
       that the host had already reused.
     - serious
     - A tag write or a close completes only after every placement write authorised by an
       earlier lookup has completed its handshake (fence).
     - test=tags
     - passes (commit 6931660)
   * - S5
     - A reset asserted asynchronously reached synchronous-reset registers inside their setup
       window, so a half-reset close command could close a live connection.
     - serious
     - Every reset synchronizer asserts and releases synchronously, and cfg_clk runs until the
       register file has taken its reset.
     - test=cfg_reset, test=resets_random
     - both pass (commit 6931660)
   * - S6
     - A one-beat C2HData header that woke a stopped slice was placed about 24 cycles after it
       arrived, against 18.
     - serious
     - Wake is set on the rx edge that writes the beat, and the write pointer is synchronized on
       the ungated branch, so a stopped slice meets the same 17 cycles as a running one, with the
       forced host access counted in the tag wait.
     - test=latency
     - passes (commit 6931660); the wake table is now c5 and a waking header c20 at the longest wait (see R1)
   * - S7
     - Three PDUs through tags whose buffers lie on either side of a 4 MiB line: the first write
       after a new answer that carried into address bit 22 took the previous answer's upper
       bits, so it went to another buffer, the old one after a host tag write included.
     - serious
     - Each entry's upper bits plus one are formed from its held address in the cycle they are
       used, and the tag response inputs are only registered.
     - the review's cases, not yet in the bench
     - fixed (commit 4892097, after a first fix put a 42-bit increment behind
       ``tag_resp_addr`` and missed global route by 39 ps); the review's cases pass in the
       simulator, global route +0.9 ps
   * - S8
     - A cfg reset during a tag write's fence cleared TAG_CMD busy and STATUS[2] while writes
       authorised by the old entry were still held by ``pl_ready``.
     - serious
     - Busy and STATUS[2] also follow the tag unit's fence, through the reset.
     - the review's case, not yet in the bench
     - fixed (commit faf07c9), shown by the review's case in the simulator; a bench case is open
   * - S9
     - A header that arrived while the current held answer was not retired paid a switch cycle
       the latency table did not count: 19 cycles under full contention.
     - serious
     - A new answer becomes current at its fill unless the output stage is placing through the
       current one.
     - test=latency, the review's cases
     - fixed with S7: 12 cycles where 13 were counted at no wait, 18 where 19 were under
       contention
   * - S10
     - The interface still gave 17 cycles from header to placement and 4 for the wake after the
       tag path and the gate controller had gained registers.
     - minor
     - The interface's port timing follows the specification's tables.
     - document
     - fixed (commit 0f40dd0)
   * - S11
     - A host tag write while a south-row slice's relay held writes authorised by the old entry:
       the slice acknowledged the fence on its handshake with the relay, and TAG_CMD busy and
       STATUS[2] cleared while those writes could still leave at ``pl0`` to ``pl3``.
     - serious
     - Once every acknowledge has landed, the tag unit counts the writes that each relay held two
       cycles earlier and ends the fence only after that many have left the relay at ``plN``.
     - test=tag_fence_relay
     - passes inside the tags run of the sign-off bench: busy clears 15 cycles after ``plN_ready`` returns (40 allowed); the RTL before the fix failed it on all four ports
   * - S12
     - A run of small control PDUs on one slice: the top's landing took one event every six
       cycles from a slice, so the slice fell to about half of line rate.
     - serious
     - Two assembly buffers per slice, so the landing takes one event every four cycles from each
       slice. The event store goes from 13 to 5 entries to keep the top's flop count within its
       scan chains. The specification gives the event rate and the 36-byte PDU size above which
       a slice holds line rate. The framer's wait for each control header to be written to the
       ring, which held a run of control PDUs to one every 9 to 10 cycles whatever the landing
       did, is replaced by a queue of two finished control headers.
     - test=event_rate_small_control
     - passes inside the latency run of the sign-off bench: 24-byte control PDUs at 67% of line rate against the 60% that the event rate gives, 32-byte data PDUs at 90%
   * - S13
     - A core reset against a slice whose clock was stopped reached ``rxN_ready`` 6 core cycles and
       three rx_clk periods (11.93 ns) after the pin, past the 16-cycle minimum length (11.34 ns),
       once the lane-pair stage had added a register.
     - minor
     - Every reset path was counted again through the new stages. ``core_rst_n`` now needs the
       longer minimum given in the specification under Minimum lengths. ``cfg_rst_n`` keeps 16
       core cycles and ``rx_rst_nN`` 4 rx_clk cycles, each with at least one core cycle of margin.
     - test=reset_min_*
     - reset_min_core, reset_min_cfg and reset_min_rx pass inside the core_reset, cfg_reset and rx_reset runs of the sign-off bench, each at its minimum length
   * - S14
     - A refused out-of-order segment whose first beat looked like a data PDU header confirmed its
       speculative lookup at a header start, and the answer evicted a held one.
     - minor
     - The early confirmation also requires ``rx_seq`` equal to the connection's expected
       sequence and a pool slot reserved for the segment, so a refused or run segment never
       confirms. A refused segment that read its context and retires with no other segment in
       flight hands the expected sequence back to the FIFO head, so the in-order segment after
       it continues without a new context read.
     - test=ooo_refused_speculative
     - passes inside the ooo run of the sign-off bench at commit 0cdd51b: no refused segment confirms a lookup, and the continuing segment after a refused header is placed 12 cycles after its first beat against 11 before the refusal (slice 6: 11 against 10), within the bench's allowance of 1; the remaining cycle is the framer's sequence compare after a segment that was not processed
   * - S15
     - A segment that directly continued the youngest segment of its connection left the FIFO
       head while that segment was in flight and took the connection's pool slot as its own. The
       segment ahead completed its header and freed the slot at its write-back, a segment of
       another connection reserved the slot as its spare, and both wrote their partial headers
       into it. The first connection lost its held header bytes, so its next header failed its
       digest or its data PDU was never placed.
     - serious
     - A continuing segment that leaves the FIFO head while any segment is in flight treats its
       connection as holding no slot and reserves a spare. Its write-back makes the spare owned
       or releases it, and frees the connection's old slot. Segments that read their context
       already waited for the older segments of their connection.
     - test=pool (pool_commit_race, pool_full_race); the stress run, seeds 1 to 200
     - both cases fail on the RTL before the fix and pass at commit b08e653; the stress run failed seeds 16, 41 and 75 of 1 to 80 before the fix (commit 85749ba) and passes seeds 1 to 200 with it; every run of the sign-off bench passes with the fix, at 100% of line rate
   * - S16
     - A host close or open waits until its slice is idle, and the write buffer keeps draining
       while it waits. The context write data took the command's row whenever a command was
       active, so a drain in that window wrote a zero row (close) or a fresh row (open) into
       the drained connection, which was silently closed or reset.
     - serious
     - The command's row is selected only when no write-buffer entry is valid, which is also the
       command's own condition to proceed.
     - test=pool (pool_command_frees)
     - the close and the open case fail on the RTL before the fix and pass at commit d05324f
   * - S17
     - A core reset that reached a slice after its FIFO's core side had answered an rx reset's
       request, and before that request fell, found the rx side already seen. The core side
       raised no request of its own, the rx side left its hold, and ``rxN_ready`` rose during
       the core reset and stayed high through the sweeps, so up to eight beats were taken and
       then framed after the sweep.
     - serious
     - The core side keeps its request line low for as long as ``core_rst_n`` is low, and its
       done flag falls with the reset, so the rx side is held again whatever stage the rx
       handshake had reached.
     - test=core_reset (core_reset_rx_race)
     - on the RTL before the fix, 15 of 30 offsets failed on each of slices 1 and 5 (core reset
       from 0 to 13 core cycles after the rx release), in the simulator's runs of the bench;
       with the fix all 60 passed there, and every run of the sign-off bench passed at commit
       330e740. The case now meets all eight slices in each of four core resets, one offset
       from -4 to 27 cycles each: 14 of the 32 (offsets 0 to 13) fail on the RTL before the
       fix in the simulator, and all pass with it, in the simulator and in the sign-off bench
       at commit 204051f
   * - S18
     - A two-slot ring is full with two connections' control PDUs that each wait for a later
       segment, and 64 other connections each stop inside a control header, so every pool slot
       is owned. Each of those headers, once completed, is refused for the full ring and keeps
       its slot, so the waiting connections' continuations find no free slot and are refused
       with reason 3. No ring slot and no pool slot is ever freed.
     - serious
     - A segment without a pool slot is processed and refused from the first byte of the
       header that it leaves unfinished (reason 3). Only a continuation inside a header begun
       by the segment ahead is still refused whole. A segment that completes a control PDU
       holding a ring slot starts in that PDU's data, so the pool never refuses it, the ring
       drains, and the headers refused for the full ring are taken when they come again. The
       pool can still be held by headers that were refused for the full ring, which no fix
       removes.
     - test=pool (full ring against a full pool, rings of 2, 4 and 8 slots)
     - on the RTL before the fix, all 65 control PDUs behind each of the three full rings were
       still open after 20,000 cycles, with the waiting PDU's 84 bytes refused for want of a pool
       slot; with the fix all complete within 1,648 to 3,136 cycles, in the simulator's runs
       of the bench at commit 2a0d243
   * - S19
     - A connection whose control PDU holds a ring slot and waits for its next segment is
       closed (or opened again). Its slot never gets a CTRL event, so the host cannot release it
       nor any slot after it, and the ring fills and stalls the slice for good. The rule
       predates the full-ring refusal.
     - serious
     - Every slot taken gets exactly one CTRL event. A close or open reads the row first and,
       when the connection's control PDU waits, raises a CTRL event with the cut flag for its
       slot, ahead of a close's CLOSED event. An rx reset that aborts a segment inside a control
       PDU whose header ended in that segment raises the same cut event, after the PDU's ring
       writes. The host releases a slot with a cut event without reading it.
     - test=pool (a close and an open of the waiting connection, rings of 2 and 4 slots);
       test=rx_reset (a 256-byte R2T whose segment is aborted after its header)
     - on the RTL before the fix (commit 6ead631) slot 0 got no event and 1 of 4 and 3 of 8 of
       the other connection's CapsuleResp completed in 3,000 cycles, and the aborted R2T's slot
       was never released; with the fix slot 0 gets one cut event (before CLOSED for a close),
       all complete within 120 to 232 cycles, and the aborted R2T's slot gets a cut event while
       its second delivery completes in slot 1, in the simulator's runs of the bench at commit
       7256700
   * - S20
     - A segment's tail is refused for a full ring (reason 8) after its earlier PDUs were
       placed, and an rx reset drops the refusal before it reaches the rx port. The engine
       sends the whole segment again, which now starts before the expected sequence and is
       refused with reason 2, so the refused bytes are never delivered and the connection stops.
       Before the full-ring refusal every refusal covered a whole segment.
     - serious
     - An rx reset drops no refusal. The rx side sends a refusal once its reset is released,
       and the core side answers the hold only when its pipeline is empty and its last refusal
       acknowledged, so every refusal of a segment taken before the reset is reported before
       ``rxN_ready`` rises. A core reset still drops them.
     - test=rx_reset (tail refused for a full ring, rx reset 0 to 79 cycles after the segment);
       ``make check-refusal-crossing``
     - on the RTL before the fix, the refusal was lost at 15 of the 80 reset points (0 to 14
       cycles) and C's CapsuleResp never reached the ring; with the fix every point passes, in
       the simulator's runs of the bench at commit 2a0d243, and the formal check's core_reset
       and any_reset tasks pass
   * - S21
     - A segment completes a waiting control PDU (its CTRL event leaves) and is then aborted by
       an rx reset. Its context is not written back, so the engine's second delivery writes the
       slot again and raises a second CTRL event, after the host may have released the slot.
       RING_CONS can then pass RING_PROD and the ring reads full for good. The rule predates
       the full-ring refusal.
     - serious
     - An abort of a segment that completed the control PDU waiting at its start writes back
       the row that the segment found, with that PDU's remaining bytes in section SKIP. A record
       that follows the segment's cuts through the pipeline carries the write-back and retires
       the segment. The second delivery passes the bytes with no ring write and no event.
     - test=rx_reset (reset 0 to 60 cycles after the CTRL event in steps of 10, 1,500, 2,250 and
       3,000 data bytes after the R2T)
     - on the RTL before the fix the row still read CTRL after the abort, and the second delivery
       wrote the R2T's 84 bytes into slot 0 again and raised a second CTRL event for it; with the
       fix all 21 points give one CTRL event, no later ring write, and the C2HData placed with
       its DONE, in the simulator's runs at commit 7256700
   * - S22
     - A refusal still in the output stage when an rx reset starts is reported on the rx port
       after the release, while the specification says that a reset drops a refusal that has
       not reached the rx port.
     - minor
     - One rule for every timing: a refusal of a segment taken before an rx reset is reported
       after the pin rises and before ``rxN_ready`` rises, and none while the reset holds the rx
       side.
     - test=rx_reset, as for S20
     - on the RTL before the fix, the refusal came after the reset at points 15 to 25; with the
       fix every refusal is reported by the rise of ``rxN_ready`` at all 80 points
   * - S23
     - A segment completes a waiting control PDU, the next header fails its digest and the
       teardown clears the connection's ring mark, and an rx reset then aborts the segment. The
       abort restores the mark of the closed connection, so until it is opened again a control
       header that finds the ring full is refused with reason 8 where the rule says that it
       waits.
     - minor
     - An abort puts the connection's ring mark back only while the PDU that waited at the
       segment's start is unfinished, so a connection torn down in the segment, and one whose
       waiting PDU the segment completed, no longer counts as waiting.
     - test=rx_reset (teardown and abort in the second segment, then three CapsuleResp against
       a held ring)
     - on the RTL before the fix the third CapsuleResp was refused with reason 8; with the fix it
       waits and completes 80 cycles after the host releases the ring, in the simulator's runs at
       commit 7256700
