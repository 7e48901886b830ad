===========================
Mainsheet-PDU specification
===========================

Mainsheet-PDU is the receive PDU framing and digest engine of our storage NIC. It takes TCP
segment payloads for 2,048 NVMe/TCP and iSCSI connections from the NIC's TCP receive engine,
finds the PDUs in them, checks their header and data digests (CRC32C) and writes PDU data
straight into host buffers through eight DMA placement channels. We are the initiator side, so
the PDUs that carry data are NVMe/TCP C2HData and iSCSI Data-In. All other accepted PDUs are
written whole into a control ring in host memory, and an event tells the host where they are.
Connection setup and login stay in software, and the host opens a connection in the block once
they are done.

The work is split over eight identical slices of 256 connections each. A slice takes one
256-bit segment stream and drives one placement channel at 100 Gb/s. The top holds all SRAMs,
the tag table shared by all slices, the event queue, the register file and the clock trunk.

Ports, registers and the event format are given in the interface description. Clock sources,
reset sequencing and the duties of the neighbouring blocks are given in the integration notes.

Design
======

Levels
------

========== ============ ==================== =========================================================
Level      Module       Instances            Contents
========== ============ ==================== =========================================================
slice      pdu_slice    u_slice0..u_slice7   one slice pipeline, hardened once and placed eight times
top        pdu          top                  clocking, resets, 35 SRAMs behind wrappers, tag unit,
                                             event queue, register file, scan ports
========== ============ ==================== =========================================================

The slice has one parameter, ``DATA_BYTES``, the bytes that its pipeline moves per core cycle.
Its legal values are 16 and 32. The first synthesis of the full slice gave 80,076 cells at 32 and
69,358 at 16 (slow corner, before scan), so the default is 16, the value nearest the planned
35,000 cells. The top instantiates the slice without a parameter
override. The rx and placement ports are 256 bits wide for either value. With 16, each 32-byte
beat is handed to the pipeline as two 16-byte pieces (one piece when the beat holds 16 bytes or
fewer).

Units of the slice
------------------

The slice is a pipeline of seven units in data-flow order.

================== ===================================================================================
Unit               Function
================== ===================================================================================
pdu_ingress        8-entry asynchronous FIFO of beats with their segment fields, the rx-side reset
                   synchronizer, the reset handshake, the wake and write-pointer outputs, and the
                   refusal return path
pdu_context        context read at the FIFO head, 8-entry write buffer with bypass, pool slot match,
                   host context commands, the 256-entry sweep after core reset
pdu_aligner        byte shifter that joins held partial-header bytes with new ones and cuts only at
                   PDU boundaries
pdu_framer         section tracking, header field extraction, reserved-opcode drop, length limits,
                   a queue of two finished control headers for the ring
pdu_digest         header and data CRC32C trees, residue checks, out-of-order run CRC and merge
pdu_placer         tag lookup, host address, bounds check, control ring, two-entry output buffer
pdu_slice_events   event build and ordering, four-word event sender, per-slice counters, counter reads
================== ===================================================================================

The context of a segment's connection is read as soon as the segment's first piece is at the
FIFO head. The pool slot of a connection that holds a partial header is read in the same cycle,
found by a 64-entry connection match kept in flops. The SRAM outputs feed the bypass and the
aligner directly, without a capture register. The context is written back at the segment's
last piece through the write buffer. A read that hits the write buffer, or a segment still in
flight, takes its value from there, so back-to-back segments of one connection never wait for a
write-back.

Inside one PDU the aligner tells the sections (header, header digest, padding, data, data
digest) apart with byte masks in the same cycle. Only a PDU boundary inside a piece costs a
cycle. The digest unit runs two masked CRC32C trees, one for header bytes and one for data
bytes, three stages each. A digest is checked by its residue, so a digest that is split across
segments needs no held bytes.

The placer sends the tag lookup as early as it can, in parallel with the header digest. A
segment whose first beat begins with a C2HData or Data-In opcode asks for its tag in the cycle
of its context read, before the protocol is known (see Tags and fences). The answer is used
only after the header digest has passed. The host address is formed in the output stage,
checked against the buffer length, and sent through a two-entry output buffer at the slice's
north edge.

Units of the top
----------------

====================== ==================================================================================
Unit                   Function
====================== ==================================================================================
pdu_clocking           root scan muxes, regional clock gates, gate controller, cfg_clk divider,
                       synchronizers of each slice's wake and write pointer
pdu_resets             reset synchronizers of all domains and the cfg reset order
pdu_tag_unit           round-robin lookup arbiter, host tag commands, owner check, sweep, fences
pdu_tag_table          the 2,048 x 117 tag table, built from three 2048x39 SRAMs
pdu_event_queue        two assembly buffers for each slice's event words, round-robin merge into an
                       8-entry queue
pdu_register_file      AXI4-Lite slave on cfg_clk, global registers, tag commands, slice register bus
pdu_pl_relay           two-entry register stage at the north edge on the placement channel of each south-row
                       slice (``u_pl_relay0`` to ``u_pl_relay3``)
pdu_pair_stage         register stage beside each lane pair for core reset, gated rx reset and the fence
pdu_tag_answer         copy of the tag answer's address and length for the west and for the east lanes
pdu_ev_port            two-entry register stage of the ``ev_`` port at the east edge
====================== ==================================================================================

Memories
--------

===================== ================== ========== ======= ========================================
Wrapper               Macro              Per        Count   Use
===================== ================== ========== ======= ========================================
pdu_sram_256x128      fakeram_256x128    slice      8       context main row
pdu_sram_256x64       fakeram_256x64     slice      8       context run row
pdu_sram_64x256       fakeram7_64x256    slice      16      partial-header pool, 64 slots of 64 bytes
pdu_sram_2048x39      fakeram7_2048x39   top        3       tag table (inside pdu_tag_table)
===================== ================== ========== ======= ========================================

All 35 macros are top-level instances behind wrappers (instance ``u_macro`` inside each). Each
slice's four SRAMs are clocked by the slice's gated clock. The macros have a one-cycle read.
Address and enable are sampled at a rising edge and the data is valid after it. A write
replaces the whole word. The design never depends on the output holding its value while the
enable is low. We use our own simulation model of each macro, because the kit's models are not
trusted. The kit gives typical-only Liberty for these macros, so all SRAM timing and power
figures in our documents are estimates.

PDU formats
===========

Byte offsets below are within the PDU as it appears on the wire. Byte 0 of a beat is the first
byte on the wire.

NVMe/TCP
--------

We follow the NVM Express TCP Transport Specification in its definitions of the PDU common
header, the header and data digests, and the C2HData PDU. A connection uses these rules when
its context's protocol bit is 0.

========== ===================== ======================================================
Bytes      Field                 Use
========== ===================== ======================================================
0          PDU type              selects the rule (table below)
1          flags                 not used by the block
2          HLEN                  header length, must be 24 for the types handled
3          PDO                   offset of the data from the start of the PDU
4..7       PLEN                  total PDU length, little-endian
8..9       CCCID (C2HData)       tag = CCCID[10:0], little-endian
12..15     DATAO (C2HData)       data offset in the command's buffer, little-endian
16..19     DATAL (C2HData)       data length, little-endian
========== ===================== ======================================================

The header digest (4 bytes) follows the HLEN header bytes when the connection's header digest
is on. The PDU has data when PLEN exceeds HLEN plus the header digest. The data then starts at
PDO, and any padding between the header digest and PDO is skipped and is not covered by a
digest. When the data digest is on, it is the last 4 bytes of the PDU, so the data length is
PLEN - PDO, less 4 with the data digest. The block decides digest presence from the
connection's context, set when the host opens the connection, and does not read the per-PDU
digest flags.

C2HTermReq is the exception. The transport sends it without a header or data digest, whatever
the connection negotiated, and with its data directly after the header. The block therefore
frames it with no digest, takes its data from HLEN to PLEN and does not read its PDO. Its header
takes one cycle more to frame than other headers.

========== ============== =================================================================
Type       PDU            Handling
========== ============== =================================================================
0x07       C2HData        data PDU, data goes to buffer(tag) + DATAO
0x03       C2HTermReq     control PDU, written to the control ring
0x05       CapsuleResp    control PDU, written to the control ring
0x09       R2T            control PDU, written to the control ring
other      any            reserved here, dropped and counted
========== ============== =================================================================

A header of a handled type whose HLEN is not 24 is treated as a reserved type, after its
header digest has been checked. A header whose length fields cannot be framed is dropped as
reserved as well. That is the case when HLEN is below 8 or above 60, when PLEN is below HLEN
plus the header digest, or, for a PDU with data, when PDO is below HLEN plus the header digest
or PDO plus the data digest reaches PLEN. With the header digest on and HLEN of 8 or more, the
digest follows HLEN header bytes and is checked first, except in a C2HTermReq, which has none.
The PDU is then skipped to PLEN, or to the end of the header digest when PLEN ends before it.
Otherwise such a header is skipped at once by PLEN, without a header digest check.

A PLEN below the bytes already framed leaves the connection skipping to the PDU's start plus
PLEN modulo 2^32, so its later bytes are lost and the host must close the connection.

iSCSI
-----

We follow Internet Small Computer System Interface (iSCSI) Protocol (Consolidated), section 11.2
(PDU template, header and opcodes), section 11.7 (SCSI Data-In) and section 13.1 (HeaderDigest
and DataDigest). A connection uses these rules when its context's protocol bit is 1.

========== ===================== ======================================================
Bytes      Field                 Use
========== ===================== ======================================================
0          opcode                opcode = byte 0 & 0x3F
4          TotalAHSLength        additional header length in 4-byte words, at most 2
5..7       DataSegmentLength     data length, big-endian
16..19     Initiator Task Tag    tag = ITT[10:0], big-endian
40..43     BufferOffset          data offset in the command's buffer (Data-In), big-endian
========== ===================== ======================================================

The header is the 48-byte BHS followed by 4 x TotalAHSLength bytes. The header digest (4 bytes)
follows when it is on. A TotalAHSLength above 2 makes the PDU reserved. Its header digest, when
on, is checked first, and the PDU is then skipped whole. The data segment of
DataSegmentLength bytes is padded to a multiple of 4, and the data digest (4 bytes) follows when
it is on and the length is above zero. The data digest covers the data and its padding.

========== ======================== ====================================================
Opcode     PDU                      Handling
========== ======================== ====================================================
0x25       SCSI Data-In             data PDU, data goes to buffer(tag) + BufferOffset
0x20       NOP-In                   control PDU
0x21       SCSI Response            control PDU
0x22       Task Management Response control PDU
0x24       Text Response            control PDU
0x26       Logout Response          control PDU
0x31       R2T                      control PDU
0x32       Asynchronous Message     control PDU
0x3F       Reject                   control PDU
other      any                      reserved here, dropped and counted
========== ======================== ====================================================

Login Response (0x23) is reserved here, because login completes in software before the host
opens the connection.

Digest
------

Both protocols use CRC32C (polynomial 0x1EDC6F41, reflected 0x82F63B78), with the register
started at all ones and the result inverted. The digest is stored little-endian after the bytes
it covers. We check it by residue. After the covered bytes and the four digest bytes the
register must equal 0xB798B438. The check value of the nine ASCII bytes ``123456789`` is
0xE3069283, and those bytes followed by that digest leave the residue above. The CRC unit
bench checks both values.

Connection context
==================

Each connection has a 192-bit context. The 128-bit main row lives in the slice's 256x128 SRAM
and the 64-bit run row in its 256x64 SRAM, both at the connection's index. A context of all
zeros is a closed connection. The sweep after core reset, a close and a header digest failure
all write zeros.

.. table:: Main row (256x128)

   ========== ============== ===========================================================================
   Bits       Field          Meaning
   ========== ============== ===========================================================================
   [31:0]     expected       TCP sequence number of the next in-order byte
   [63:32]    crc            HEADER: CRC register over the held header bytes, any value when none are
                             held. GAP_DATA and GAP_CTRL: bytes left in the gap before the data, in
                             bits [8:0]. DATA and CTRL: CRC register over the data passed. SKIP: 0
   [66:64]    section        section of the PDU in progress (codes below)
   [88:67]    left           bytes left to the end of the PDU, 0 in HEADER
   [110:89]   offset         DATA and GAP_DATA: buffer offset of the next data byte. CTRL and GAP_CTRL:
                             byte position in the ring slot in [8:0] and the slot index in [20:9].
                             SKIP: bits [31:22] of the bytes left. HEADER: 0
   [121:111]  tag            tag of the data PDU in progress (DATA and GAP_DATA)
   [122]      open           connection open
   [123]      protocol       0 NVMe/TCP, 1 iSCSI
   [124]      header digest  header digest on
   [125]      data digest    data digest on. A CTRL or GAP_CTRL row of a C2HTermReq shows 0 here and
                             holds the flag in bit 121 instead
   [127:126]  pad            iSCSI pad bytes after the data of the PDU in progress, 0 to 3
   ========== ============== ===========================================================================

.. table:: Run row (256x64)

   ========== ============== ===========================================================================
   Bits       Field          Meaning
   ========== ============== ===========================================================================
   [143:128]  run start      start of the out-of-order run as an offset from the expected sequence
   [159:144]  run length     bytes in the run, 0 for no run
   [191:160]  run CRC        CRC of the run's bytes, started at zero
   ========== ============== ===========================================================================

The run row's bits are given as they stand on ``ctx_wdata`` and in CTX_READ4 and CTX_READ5
(bits [159:128] and [191:160]).

======= =========== ==========================================================================
Code    Section     Meaning
======= =========== ==========================================================================
0       HEADER      at a PDU start, or inside a header held in the pool
1       GAP_DATA    data PDU, header and its digest passed, skipping up to PDO
2       DATA        data PDU, inside its data
3       GAP_CTRL    control PDU, skipping up to its data
4       CTRL        control PDU, inside its data
5       SKIP        PDU not placed (reserved, a limit or its lookup), skipping to its end
======= =========== ==========================================================================

The data section of a PDU ends ``pad + 4 x data digest`` bytes before the PDU's end, and a PDU in
DATA always has data. The number of header bytes held is kept with the pool slot, not in the
row, and a connection in HEADER without a slot is at a PDU start.

An open writes the expected sequence from CTX_SEQ, the CRC as all ones, section HEADER, the open
bit and the three flags from CTX_FLAGS, and zeros elsewhere.

The field widths set the limits of the block. The PDU limits are checked when the header ends,
after its digest. A data PDU whose whole length, digests and padding included, is 4 MiB or more
gives NOT_PLACED reason 4. A data offset of 4 MiB or more,
or a data range that ends past 4 MiB (DATAO or BufferOffset plus the data length above
4,194,304) or past the buffer length, gives reason 5. A control PDU whose whole length, digests
and padding included, is over 256 bytes gives reason 9. A run that would reach 64 KiB gives
reason 6. A PDU stopped by a limit is skipped to its end and its connection goes on.

A data offset of 4 MiB or more is found with the PDU limits, while the tag, a data range past
4 MiB and the buffer length are checked with the lookup when the header ends, the tag first. A
PDU with both a tag miss and a range past 4 MiB therefore gives reason 7, and a PDU stopped by
any of these checks is stopped in the segment in which its header ended.

Processing rules
================

Segments
--------

A segment belongs to one connection of the slice (``rx_conn``) and starts at the TCP
sequence number ``rx_seq``. Sequence numbers are compared modulo 2^32. A segment is handled by
the first rule that matches.

.. list-table::
   :header-rows: 1

   * - Segment
     - Handling
   * - connection closed
     - dropped, CNT_CLOSED_DROP counted, no event, not refused
   * - ``rx_seq`` equal to the expected sequence inside a header whose first bytes came in the
       segment ahead, which is still in flight, and no pool slot is free (see Partial headers and
       the pool)
     - refused, NOT_PLACED reason 3
   * - starts before the expected sequence, or overlaps bytes already taken (an in-order segment
       that reaches into the open run included)
     - not placed, NOT_PLACED reason 2, not refused (its bytes were delivered before)
   * - ``rx_seq`` equal to the expected sequence
     - processed in order
   * - starts after the expected sequence and fits the run rules
     - placed at once and added to the run (see below)
   * - any other out-of-order segment
     - refused, NOT_PLACED reason 1 (reason 6 when only the run's length limit stops it)

Refusals
--------

A refused segment is not placed, does not change its context, is counted, raises a NOT_PLACED
event and is reported on the slice's refusal port with its connection, sequence and length. The
TCP engine keeps refused bytes and delivers them again, in order, once the gap before them has
been filled.

The slice decides at the segment's first piece, lets the rest of the segment pass without effect
and reports the refusal when its last piece has passed. The report crosses to rx_clk through a
toggle handshake, one refusal at a time, and the pipeline waits at the next refusal until the
previous one has crossed (about four rx_clk cycles). On the rx side a refusal is a one-cycle
pulse of ``rx_refuse_valid``. An rx reset drops no refusal. Every refusal of a segment that left
the FIFO before the reset is reported once ``rx_rst_nN`` is high again, no later than the cycle
in which ``rxN_ready`` rises (see One domain alone). A core reset drops a refusal that has not yet
reached the rx port.

Two refusals can cover the tail of a segment. A control PDU refused for a full ring (reason 8,
see Control ring) is refused when its header ends, together with the rest of its segment. A
segment without a pool slot that ends inside a header is refused from that header's first byte
(reason 3, see Partial headers and the pool). In both cases the PDUs of the segment before the
refused one are processed as usual, the context is written back at the refused PDU's first byte,
and the refusal reports the bytes from that byte to the segment's end. When the PDU is the first
of its segment, as it is when its header was held in the pool, the whole segment is refused and
its context is left unchanged.

A refused segment that read its context leaves the framer holding that context unchanged. When
it retires with no other segment of the slice in flight, the FIFO head takes the connection's
expected sequence back from its record, so the next in-order segment continues the framer's state
without a context read. That segment then takes one cycle more than it would have without the
refusal, for the framer's sequence compare after a segment that was not processed, instead of
the two cycles of a context read and its landing. Any other segment after a refusal reads its
context as usual, and so does every segment after a refusal of a segment's tail.

PDUs
----

A segment in order is cut into PDUs. Many PDUs can sit in one segment, and one PDU can span many
segments. The following rules hold for all PDUs.

* A header is decoded only once all its bytes and its digest are in and the digest matches. A
  tag lookup sent before that has no effect. A header that is reserved by its length fields
  (see PDU formats) is checked in the same way before it is dropped. Two kinds of header are
  dropped as reserved without the check. An NVMe/TCP header with HLEN below 8 has no place for
  its digest after the length fields. A header longer than 60 bytes cannot be held whole in a
  pool slot, so when a segment ends after its 63rd byte it is counted as reserved there and
  skipped to its end.
* A header digest failure places nothing from that PDU. The connection's context is written
  closed (all zeros), its pool slot is freed and one HDR_DIGEST event is raised. Later segments of the connection are dropped as
  closed until the host opens it again.
* A data digest failure does not stop placement. The PDU's DONE event has the failure bit set
  and CNT_DATA_DIGEST counts it.
* A reserved type or opcode drops the PDU (its length is known once its header digest has
  passed), counts it in CNT_RESERVED and leaves the connection open.
* A data PDU's tag is checked when its header ends. A miss (entry invalid, or owned by another
  slice or connection) gives NOT_PLACED reason 7, and a data range past the buffer length gives
  reason 5, both checked in the order given under Connection context. The other limits given there
  apply as well. In each case the PDU's data is not placed, one NOT_PLACED event is raised for
  the PDU, and the connection goes on. A later segment of a PDU looks the tag up again, and if
  that lookup misses or the buffer has become too short (the host changed the entry), the rest
  of the PDU is not placed, one NOT_PLACED event is raised and no DONE event follows.
* A data PDU without data looks its tag up when its header ends. It raises DONE on a hit,
  NOT_PLACED reason 7 on a miss and reason 5 when its data offset is past the buffer length,
  each with length 0.
* A control PDU is written to the control ring (below).

Placement
---------

A data PDU's byte at data offset ``k`` (DATAO or BufferOffset plus the bytes of the PDU's data
before it) is written to host address ``buffer address + k``. The PDU is placed only when its
whole data range lies inside the buffer, that is when the data offset plus the data length is at
most the buffer length. Each placement write carries ``n`` bytes (1 to 32) for consecutive
addresses starting at ``pl_addr``, in lanes 0 to n-1. A segment that continues a data PDU begun
in an earlier segment looks the tag up again, because the context keeps the tag but not the
buffer address.

When the data PDU's last byte has passed and its last placement write has completed its
handshake, the slice raises a DONE event and counts it in CNT_DONE. The event gives the tag, the
data digest status, the sequence number just past the PDU and the buffer offset just past its
data (DATAO or BufferOffset plus the data length). It does not give the data length or the
PDU's first sequence number, because the context cannot carry them across segments.

Control ring
------------

Each slice has one control ring in host memory, set by RING_BASE and RING_SLOTS_LOG2. Slots are
256 bytes, and the ring has 2^n slots for n from 1 to 12. The slice keeps a producer count
(RING_PROD) and the host writes a consumer count (RING_CONS). Both are 13 bits wide and wrap,
so a full ring (RING_PROD - RING_CONS = slots, modulo 2^13) is told apart from an empty one.

A control PDU is written whole into the slot at ``RING_BASE + (RING_PROD mod slots) x 256``. The
slot holds the header without its digest, then the data without padding or digest. RING_PROD
advances by one with the PDU's first write, so it counts the slots taken. When the last write of
the PDU has completed its handshake, a CTRL event gives the slot index and the bytes written. A
control PDU whose whole length is over 256 bytes is not placed and gives NOT_PLACED reason 9, and
RING_PROD does not move.

When a control PDU's header ends, the slice counts the free slots less one for each control
header ahead of it in the slice. If none is left and no other control PDU that holds a slot is
waiting for a later segment of its connection, the PDU waits for a slot and the pipeline stalls
meanwhile. Host writes to RING_CONS are accepted during the stall, and the stall ends once the new
value leaves a free slot. Otherwise the PDU is refused from its first byte (NOT_PLACED reason 8,
see Refusals), because the segment that the other PDU waits for could sit behind the stall. A
control PDU counts as waiting from the end of a segment that ends inside it, after its header,
until a segment completes it or a close or an open cuts it. A teardown never finds a control PDU
waiting, because the failing header comes after the end of the PDU before it.

Every slot taken gets exactly one CTRL event. A control PDU that will not complete gives a CTRL
event with the cut flag set, which names the slot and the connection and nothing else. The slot's
bytes are then of no use. A PDU is cut in two cases:

* A close or an open writes the context of a connection whose control PDU waits. The command
  reads the row first and raises the cut event with its slot index, before the CLOSED event of a
  close.
* An rx reset aborts a segment inside a control PDU whose header ended in that segment. The cut
  event leaves after the handshakes of the ring writes that the PDU made, and its order against
  ABORTED is free. The second delivery of the segment takes a new slot for the PDU.

An aborted segment writes no context back (see One domain alone), so a control PDU that waited
at its start and is still unfinished at the abort waits again, in the same slot, and the second
delivery continues it there. A segment that completed the PDU waiting at its start is the
exception. That PDU's CTRL event has left or will leave, so the abort writes back the row as the
segment found it, but with the PDU's remaining bytes in section SKIP (expected sequence at the
segment's first byte, bytes left up to the PDU's end). The second delivery then passes those
bytes with no ring write and no event and goes on with the PDUs after them. A segment that tore
its connection down writes the closed row instead, and its connection does not wait.

The host reads a slot once its CTRL event has arrived, unless the event has the cut flag, and
releases slots in order by advancing RING_CONS towards RING_PROD, each once its event has
arrived. A RING_CONS value that releases slots not yet taken is a host error.

Out-of-order runs
-----------------

A connection can hold one out-of-order run. A segment that starts after the expected sequence
becomes the run, or extends it, only when all of these hold:

* it lies wholly inside the data section of the data PDU in progress, whose header has passed
  its digest and whose tag lookup is done,
* when a run is open, it starts exactly at the run's end,
* the run's start stays below 65,536 bytes from the expected sequence and its length below
  65,536 bytes.

The segment's data is placed at once (it looks its tag up again), and its CRC is added to the
run CRC. The segment's length is known only at its last beat, so a segment that turns out to end
beyond the data section is refused after some of its bytes were already written. Those writes
carry the right data at the right addresses, and the bytes are written again, identically, when
the TCP engine delivers the segment again. The same holds for an in-order segment that reaches
into the open run: its bytes ahead of the run's start may be written as they pass (the piece
that crosses the run's start is not), and at its last beat the segment is taken as not placed
(reason 2) and its context is not written back. Such a
segment breaks the TCP engine's rule that each byte is delivered once.

When in-order data reaches the run's start, the run CRC is merged into the running CRC
(running x x^(8L) mod P, exclusive-or the run CRC, where L is the run length) and the expected
sequence jumps to the run's end. The merge stalls the slice's pipeline for at most 10 cycles
(two length bits a cycle plus start and finish).

Partial headers and the pool
----------------------------

The slice has 64 pool slots of 64 bytes for its 256 connections. Each slot is described by a
64-entry table in flops (owned, reserved, connection, held byte count from 1 to 63), and header
byte i of a held header is byte i of its slot.

When the first piece of an in-order segment leaves the FIFO head and its connection holds no
slot, the segment reserves a free slot as a spare. At the segment's write-back the spare
becomes owned if the segment ended inside a header and is released otherwise, and the slot that
the connection held before is freed by the same write-back. A completed header therefore frees
its slot only with the write-back of the segment that completed it. A close, an open and a
teardown also free the connection's slot.

A slot has one owner at a time, either the connection that holds it or the segment in flight
that reserved it. A segment whose context is read waits until no older segment of its
connection is in flight, so the slot it finds cannot be freed under it. A segment that directly
continues the youngest segment of its connection needs no read and does not wait, and the
write-back of the segment ahead can free the connection's slot before the continuing segment
writes its held bytes there. When such a segment leaves the FIFO head while any segment is
still in flight, it treats its connection as holding no slot and reserves a spare. Its own
write-back then makes the spare owned or releases it, and frees the slot that the connection
held before. This costs no cycle.

A segment that finds no free slot is still processed. A header that it leaves unfinished began
in the segment, because a connection inside a header holds a slot, so the segment is refused
from that header's first byte (reason 3, see Refusals) and its earlier PDUs are kept. This
includes the few headers that would not have been held (a shape skipped at once without a
digest check, a header past 63 bytes, an 8-byte header that ends with the segment), which are
taken when they come again. A segment that leaves no header unfinished is not refused at all. The one exception is a continuation that
starts inside a header whose first bytes came in the segment ahead: it has nowhere to keep them
and is refused whole at its first piece. A segment that completes a control PDU holding a ring
slot starts inside that PDU's data, so it is never refused for want of a pool slot, and a full
ring never waits on a segment that the pool can refuse.

The held bytes are written into the slot when the segment's last piece is framed, before the
write-back. An aborted segment leaves the slot table as it was, so the slot it wrote stays free
or keeps the same leading bytes. A segment aborted after a header digest failure still writes
the closed context, which drops any held header bytes and frees the slot.

The slice never waits for a slot, because the segment that would free one can sit behind the
waiting one in the FIFO. A header resumed from the pool with 8 or more bytes held takes one
cycle to measure before its first cut.

Tags and fences
---------------

The tag table holds 2,048 entries, one per command, shared by all slices. An entry holds the
buffer address (64 bits), the buffer length (32 bits), the owning slice and connection, and a
valid bit. A lookup hits when the entry is valid and its owner is the requesting slice and
connection. The host writes and reads entries through the TAG registers.

Each slice keeps the last two answers it received, with their tag and connection. A lookup whose
tag and connection match a held answer is served from it without a table access, so consecutive
PDUs of one command and the segments that continue a PDU usually need no new lookup. A fence
drops the held answers of its tag (below). A held answer can be older than the table's entry
only between the table write and the cycle in which its slice sees the fence, about three
cycles, and the fence waits for every write that such an answer authorised.

A slice sends a lookup from one of four places, in this order of priority: the output stage for
a record that finds no answer, the early lookup when a segment's first piece leaves the context
stage with its row, the framer when a header's tag bytes are framed, and the speculative lookup
at the FIFO head. The speculative lookup is sent in the cycle of the context read of a
segment's first beat, when byte 0 of the beat is 0x07 with 24 in byte 2 (NVMe/TCP C2HData, tag
from bytes 8 and 9) or has 0x25 in its low six bits (iSCSI Data-In, tag from bytes 18 and 19),
and the beat reaches the tag bytes. The opcode and tag are decoded as the beat is written into
the FIFO. Like the early lookup it does not search the held answers. Because the connection's
protocol and section are not known at that point, its answer counts only when the lookup is
confirmed while it is in flight. It is confirmed by its own segment's early lookup, when the
row shows an open connection of the guessed protocol at a header start with no held header
bytes, the segment's ``rx_seq`` equals the row's expected sequence and a pool slot is reserved
for the segment, or by a lookup of the framer or the output stage for the same connection and
tag. A segment out of order, or one refused for want of a pool slot, therefore never confirms
its speculative answer, and that answer cannot evict a held one. An
answer that arrives unconfirmed is dropped without touching the held answers, and an rx reset
of the slice refutes a lookup in flight. A confirmed answer is held like any other and obeys
the fence rules below.

The tag unit serves one table access per core cycle. Lookups are granted round-robin over the
slices, and each slice has at most one outstanding. A host command takes a cycle that no slice
requests. After it has waited 64 cycles it takes the next cycle regardless. A slice therefore
waits at most 8 cycles for its lookup (7 other slices and one forced host access).

A host tag write completes (STATUS[2] and TAG_CMD busy clear) only after every placement write
authorised by a lookup answered before the write has completed its handshake. After the table
write the tag unit raises a fence request to all slices, with the written tag's index on
``tag_fence_tag``, held for the whole fence. Each slice acknowledges once every placement write
that used a lookup answered before the fence was raised has completed, and may acknowledge at
once when none is in flight. A slice also drops every tag answer that it holds for the fenced
tag when the fence is raised, so a PDU of that tag still in progress looks it up again for its
next write and gets the new entry (a tag miss, NOT_PLACED reason 7, once the entry is invalid).
Answers of other tags stay, so a host write to a tag that no PDU in flight uses delays no PDU.
Every answer to a lookup granted before the table write reaches its slice at least two cycles
before the slice sees the fence rise; an answer of the fenced tag that arrives in the cycle of
the rise is dropped as well. A PDU whose own tag is written while it is in flight can take
longer than the header-to-placement bound, because the host has then revoked a buffer in use.

A slice's acknowledge counts the handshakes at its own ``pl_`` port. For slices 0 to 3 these are
the handshakes with the two-entry relay at the north edge, so up to two writes authorised by the old
entry can still wait there. The tag unit therefore counts each relay's writes at the fence. Once
all eight acknowledges have landed, it takes the writes that each relay held two cycles earlier, the
cycle whose handshakes the last acknowledge counted, and waits until that many have left the
relay at ``plN``. A relay passes its writes in order, so the counted writes are the first to
leave, and writes that arrive later are not waited for. Busy clears when all eight have
acknowledged and the counted relay writes have completed their handshake at the port, and the
request then drops. With empty relays this adds no cycle. The host can therefore reuse a buffer
as soon as the write that invalidates or replaces its tag has completed, and no later write of
any slice, at any ``plN`` port, uses the old entry.

Host context commands
---------------------

The host opens, closes and reads a connection's context through the slice window (CTX_CMD). A
command waits until no segment is in flight in the slice and the write buffer has drained, and
a close also waits until the placement output buffer is empty. The command then takes the
context port, so it acts between two segments and never inside one. A close writes a closed
context, frees the connection's pool slot and raises a CLOSED event once the close has been
written. An open or a close reads the row first, and cuts a control PDU that waits in it (see
Control ring). Because the output buffer was empty first, no placement write of the connection
follows the CLOSED event. A read copies both rows into CTX_READ0 to CTX_READ5.

Events and counters
-------------------

An event that reports placed data or a ring entry (DONE, CTRL) leaves the slice only after the
handshake of every placement write that the slice issued before it, its PDU's last write among
them. The slice keeps its events in one in-order queue of four entries, and each DONE or CTRL
entry holds the count of writes it waits for. The other events wait for no write, but no event
passes an earlier one of its slice. ABORTED, CLOSED and the cut CTRL event of a command wait in
flags until the queue has room, so a full queue never holds an rx reset or a command. A command
waits while its slice still holds such a cut event. The top's event queue keeps each slice's
order. A full queue holds the slices back, and no event is dropped.

The slice sends each 128-bit event as four 32-bit words on ``ev_data``, bits [31:0] first, with
``ev_last`` on the fourth. Each word is one valid/ready transfer, and the words of one event
follow each other with no other event's words between them. The head event leaves the queue
with its first word, and its other three words wait in a register beside the port, so the port
register and that register hold one event besides the queue. Only the first word waits for the
event's write count.

The slice is one hardened block without a parameter override, so it cannot know its own index.
It writes 0 in the event's slice field, and the top's event queue puts the slice number there.

Each slice has eight 32-bit counters (done, header digest, data digest, reserved, closed drop,
not placed, aborted, control). They wrap and are cleared by core reset.

Latency
=======

Cycle numbers below are core_clk rising edges. ``t0`` is the rx_clk edge at which the beat is
accepted at the top's port, and ``c1`` is the first core edge after it. Each cycle of the
tables is a register stage of the design, and each unit keeps to its slot.

Header to placement
-------------------

The requirement is 18 cycles from a header's last beat accepted at ``rxN`` to the first
placement write of its data valid at ``plN``. The worst case is a header that arrives in the
first beat of a segment, so that its context read is also on the path, with all eight slices
and a host command contending for the tag unit.

=============== ======================================================================= ================
Edge            Step                                                                    Unit
=============== ======================================================================= ================
t0              beat written, ``gate_wptr`` updated                                      ingress
c1              first core edge, may fall inside the synchronizer's window                top
c2, c3          two synchronizer stages, ``gate_wptr_sync`` shows the beat                top
c4              context request registered (SRAM address and enable), speculative       context, placer
                ``tag_req`` registered from the FIFO head
c5              SRAM read, data valid after this edge, request lands in the tag unit    SRAM, tag unit
c6              aligner register, the early lookup confirms the speculative one         aligner, placer
c6 + w          tag table read, w = 0 to 8 cycles of arbitration                        tag unit
c7 + w          answer registered beside the table                                      tag unit
c8 + w          response registered at the slice edge                                   placer
c7 to c9        three header CRC stages, digest result by c9                            digest
max(c9,c8+w)+1  host address formed, ``pl_valid`` registered                            placer
+1              south row only, the write passes the top's placement relay              top
=============== ======================================================================= ================

With the worst wait w = 8 the placement write is valid after c17 at a north-row port and after
c18 at a south-row port, where the top's two-entry relay at the north edge adds a register stage.
Because c1 comes at most one period after t0, the latency is at most 17 x 709 ps = 12.05 ns in
the north row and 18 x 709 ps = 12.76 ns in the south row, against 18 x 709 ps = 12.76 ns. The
south row therefore meets the requirement with no margin. The two registers of the tag path
(the request landing beside the arbiter and the answer beside the table) carry the requests and
answers across about 300 um of die in their own cycles.

Without contention the answer comes early, and the framer and the header CRC stages set the
path. The rows c6 to c9 above leave the framer out. A header in a segment's first piece costs
one decode cycle after the aligner and is cut three times (its first 8 bytes, the rest of the
header with its digest, then the first data bytes), and each cut is a record that passes the
CRC stages and the output stage one cycle behind the one before. A C2HData header with its
digest in a segment's first beat is therefore placed after c14 with ``DATA_BYTES`` = 32 and
after c15 with 16 at a north-row port, one more in the south row. In simulation, where the
synchronizer always captures at c1, the same header is placed one cycle earlier. Under contention the answer at c8 + w sets the path for the longer waits, so
the figures at the worst wait stand.

The speculative lookup needs the port to the tag unit free at c4. When an earlier lookup of the
slice is still in flight then, the early lookup at c6 takes its place if the port has come free
by c6, and the header is placed after c19 (north) or c20 (south) at the worst wait. A later
free port delays the lookup by as much.

The table assumes that the header's beat finds the slice's FIFO and pipeline free. A header
that waits behind other work of the same slice (an earlier PDU's tag wait, a run merge or a
ring-full stall) is late by that wait. With eight slices requesting back to back, a second data
header in the beat right behind a first one waits out the first one's tag stall and then its own,
and is placed about 23 cycles after its beat was accepted. The 18-cycle figure is therefore a
bound for a header that enters an idle slice, and a sustained load of small data PDUs on every
slice can exceed it.

A header that begins after a PDU boundary inside its segment's first piece sends its lookup
from the framer one or two cycles after c6, because the speculative and early lookups read the
tag field only at the segment's start. With the worst wait it is placed after c20 or c21 (one
more in the south row), so under full tag contention such a header can miss the 18-cycle
requirement by up to four cycles. Its placement without contention has not been counted again
with the framer's cuts, so we give no figure for it.

With ``DATA_BYTES`` = 16 the second piece of a beat enters the pipeline one cycle after the
first. The speculative lookup reads the tag from the whole beat, so an iSCSI tag in the second
piece costs nothing under contention. A header whose last byte is in that piece has its digest
one cycle later, which sets the path only without contention (c15 instead of c14).

Wake of a stopped slice
-----------------------

The requirement is 15 cycles from a stopped slice's first beat accepted to that beat's context
read issued, with no beat lost. The slice's FIFO write side runs on its rx clock, so beats are
taken while the core clock is stopped.

=============== ======================================================================= ================
Edge            Step                                                                    Unit
=============== ======================================================================= ================
t0              beat written, ``gate_wake`` and ``gate_wptr`` set on this edge           ingress
c1              first core edge, may fall inside the synchronizer's window                top
c2, c3          wake and write-pointer synchronizers on the ungated branch              clocking
c3 to c4        the synchronized wake opens the slice's regional gate through one OR    clocking
                gate, without a controller flop
c4              first gated edge, context request registered                            context
=============== ======================================================================= ================

The read is issued after c4, against 15 cycles, a margin of 11 cycles. The write pointer was
synchronized on the ungated branch while the slice was stopped, and the gate opens in the
cycle in which ``gate_wptr_sync`` shows the beat, so the first gated edge is the edge at which a
running slice registers its context request. The wake therefore costs no cycle, and the
header-to-placement table holds unchanged for a slice that wakes. By c4 at most one more beat
can arrive (c4 is at most 2.84 ns after t0, 1.1 rx periods), so the 8-entry FIFO cannot fill.

Throughput
==========

An rx beat of 32 bytes arrives every 2.56 ns (100 Gb/s), which is 3.61 core cycles. A slice
spends on a segment:

* one core cycle for each piece of ``DATA_BYTES``,
* one more cycle for each PDU boundary inside a piece,
* one more cycle for each PDU whose header offset 8 lies inside a piece, because the first 8
  header bytes are cut on their own so that the section lengths are registered before the rest
  of the header is framed,
* one cycle at the FIFO head if the segment's context is read, which a segment that directly
  continues the youngest segment of its connection in the pipeline does not need, nor an
  in-order segment after a refused one that has retired (see Refusals),
* one cycle for a header resumed from the pool with 8 or more bytes held,
* the tag contention stall, up to 8 cycles for each lookup (each data PDU header, and each
  segment that continues a data PDU or adds to a run), when eight slices request at once,
* up to 10 cycles for each run merge,
* the wait of a first piece whose connection has an older segment in flight, other than the
  one just ahead, until that segment has written back,
* one cycle for each control PDU's header write to the ring, unless the header takes one write
  and the cut that ends it places no data, and a wait of the framer while two finished control
  headers are still to be written (see Event rate),
* the time that a full ring, a full event queue, a refusal still crossing or ``pl_ready`` low
  holds it.

With ``DATA_BYTES`` = 32 the pipeline moves 361 Gb/s and with 16 it moves 180 Gb/s. Line rate
holds when the cycles for a segment stay within 3.61 per beat of the segment. A data PDU of
``B`` bytes in a long segment costs ``B/32`` cycles plus one for its boundary, one for its
offset-8 cut and up to 8 for its lookup, ``B/32 + 10`` in all, against ``3.61 x B/32``
available. A segment that holds one data PDU costs the same, with the context read in place of
the boundary. Line rate therefore holds under full eight-way contention for data PDUs and
segments of 123 bytes or more. With ``DATA_BYTES`` = 16 the same bound is 199 bytes. The FIFO's
eight entries absorb shorter bursts.

Event rate
----------

A slice sends at most one event every four core cycles (2.836 ns), because each event takes
four transfers on its 32-bit ``ev_data``. The top's event queue keeps up with that rate. It lands
each slice's words in two assembly buffers, so one event fills while the other waits for the
merge. A beat of 32 bytes takes 2.56 ns, so a slice that raises one event for each PDU (DONE or
CTRL) holds line rate, as far as events go, for PDUs of 32 x 2.836 / 2.56 = 35.4 bytes or more,
36 bytes in whole bytes. When all eight slices raise events at that pace together, each gets an
eighth of the ``ev_`` port's one event a cycle, and the bound becomes 71 bytes.

A run of smaller PDUs that the pipeline takes in fewer than four cycles each fills the slice's
four-entry event queue and then holds the pipeline to one PDU every four cycles. The FIFO then
fills and ``rxN_ready`` holds the sender back. No event and no beat is dropped.

Control PDUs pass one more step. Once a control PDU's header has been cut, the framer copies it
out of the header assembly into a queue of two finished headers, from which the output stage
writes it to the ring slot. The framer waits only while both entries are taken. The output stage
writes a header of up to 32 bytes in the same cycle as the rest of the cut that ends it when
that cut places no data, as for a PDU without data. Such a header whose cut also places data
takes one cycle more. A longer header, which every iSCSI header is, goes out in two writes ahead
of the rest of its cut and takes two cycles more. A control PDU of ``B`` bytes in a long segment
therefore costs ``B/DATA_BYTES`` cycles plus one for its boundary, one for its offset-8 cut and
none, one or two for its header writes, or the event port's four cycles if that is more. The
boundary and the offset-8 cut cost nothing where they fall on the edge of a piece.

A 32-byte rx beat lasts 2.56 / 0.709 = 3.61 core cycles, so a PDU of ``B`` bytes has
0.1128 ``B`` cycles at line rate. NVMe/TCP control PDUs have 24-byte headers. A run of them
holds line rate for PDUs of 37 bytes or more with ``DATA_BYTES`` = 32 and 60 bytes or more with
16. Those without data are 24 or 28 bytes long, so they never reach it. A run of 24-byte
CapsuleResp PDUs costs at most 2.75 cycles a PDU with ``DATA_BYTES`` = 32 and 3.5 with 16,
wherever the boundaries fall in the pieces, so it is held to the event port's one PDU every four
cycles, 68% of line rate, at either width. A run of iSCSI control PDUs, with or without data,
holds line rate for PDUs of 50 bytes or more with ``DATA_BYTES`` = 32 and 80 bytes or more with
16. A 48-byte iSCSI control PDU without data costs 5 to 5.5 cycles with ``DATA_BYTES`` = 32 (0.98
to 1.0 of line rate) and 6 to 7 cycles with 16 (0.77 to 0.90), by where its boundaries fall.

Tag rate
--------

The tag table serves one lookup per core cycle, 1.41 G lookups per second for the block and at
least 176 M per second for each slice when all eight request. A slice at 100 Gb/s needs
12.5 G / ``B`` lookups per second for PDUs of ``B`` bytes, so the table's rate alone would carry
line rate down to 71-byte PDUs. The per-lookup stall above is the tighter limit.

Command registration
--------------------

Each command needs its tag entry written before its data arrives. A registration is five
register writes (TAG_INDEX, TAG_ADDR_LO, TAG_ADDR_HI, TAG_LEN, TAG_OWNER) and the command
(TAG_CMD), six AXI4-Lite writes in all. AXI4-Lite needs at least two cfg_clk cycles for a
write, so the AXI port can register at most 705.2 MHz / (2 x 6) = 58.8 M commands per second.
Our register file accepts one write every three cfg_clk cycles (address and data, response,
ready again), which gives 705.2 MHz / (3 x 6) = 39.2 M commands per second.

Eight slices at 100 Gb/s bring 100 GB/s. Line rate on all slices therefore holds for commands
of 100 GB/s / 39.2 M = 2,552 bytes or more (1,702 bytes at the protocol's two-cycle floor). A host
that reads STATUS before each command, or invalidates each tag with three more writes, needs
proportionally larger commands. A tag write also waits for its fence, but the registers for the
next entry can be written meanwhile, because a command copies them when it starts.

Clocks and modes
================

=========== ======================================= =========== ========= ===========================
Clock       Source                                  Period      Mode      Domain
=========== ======================================= =========== ========= ===========================
core_clk    port, from the NIC's PLL                0.709 ns    func      slice pipelines, SRAMs, tag
                                                                          unit, event queue
cfg_clk     core_clk divided by 2 in the top        1.418 ns    func      AXI4-Lite slave, register
                                                                          file
rx_clkN     port, one per slice, asynchronous       2.56 ns     func      ingress write side of slice N
scan_clk    port                                    5.0 ns      shift     all scan chains
=========== ======================================= =========== ========= ===========================

The divider (``u_divider``) is a toggle flop and a clock gate at the root. The gate passes every
other core_clk pulse, so cfg_clk rises with every other core_clk rising edge and stays high for
half a core period (354.5 ps) of its 1.418 ns. Paths between the two clocks are timed, not
synchronized. The top marks these edges on ``cfg_phase`` for the host's core_clk
AXI master. The rx crossings (FIFO pointers, reset handshake, refusals, wake) go through
two-flop synchronizers.

In ``shift`` mode ``test_mode`` and ``scan_en`` are high, and scan_clk reaches all registers
through scan muxes at the core_clk and rx_clk roots. Regional
and leaf clock gates pass the clock in shift through their test enable. At the slice level the
clocks are the ports ``core_clk`` and ``rx_clk`` in ``func`` and scan_clk on both in ``shift``.

Resets
======

The three kinds of reset are active low, with asynchronous pins. Each reset synchronizer is
a plain two-flop synchronizer of the pin level, so a reset asserts and releases synchronously
on its clock. No register has an asynchronous clear, because the kit's scan flops have no reset
pin. Registers outside the synchronizers use synchronous resets. The gate controller keeps every regional
gate open while core reset is asserted, for 16 cycles after, and while any sweep runs, so that
gated registers see their reset.

Minimum lengths
---------------

============ ============================== =====================================================
Reset        Minimum low time               Set by
============ ============================== =====================================================
core_rst_n   20 core_clk cycles (14.18 ns)  ``rxN_ready`` low on every slice before the release
cfg_rst_n    16 core_clk cycles (11.34 ns)  capture in the cfg domain before the divider is held
rx_rst_nN    4 rx_clkN cycles (10.24 ns)    ``rxN_ready`` low before the release
============ ============================== =====================================================

A pin level is captured for certain when it lasts one period of the sampling clock plus setup
and hold. Below, the first edge that captures a pin is counted as one whole period after it, and
each register after that as one period more. Every minimum leaves at least one core cycle over
what the pipeline and the handshakes need, at the slowest rx clock (2.56 ns).

* ``core_rst_n`` is captured at the first core edge (c1) and leaves the top's synchronizer at
  c2. The constraints let the pin's level take up to one core period to reach the synchronizer,
  so c1 comes at most two periods after the pin. At c3 the reset lands in the gate controller
  and on the register stage beside each lane pair. The controller restarts its reset window at
  c4 and opens every regional gate through the hold flops at c5, so a slice whose clock was
  stopped has its first edge at c6 (a running slice sees the reset at c4). At that edge the core
  side of the slice's FIFO drops its request line to the rx side, and the constraints give that
  line up to one more core period to reach the rx-side synchronizer. The request is therefore
  there at most 7 x 0.709 + 0.709 = 5.67 ns after the pin. The rx side takes it through a
  two-flop synchronizer on rx_clk, and ``rxN_ready`` is the register behind it, so ``rxN_ready``
  falls at most 5.67 + 3 x 2.56 = 13.35 ns after the pin. With one core cycle of margin that is
  14.06 ns, so we ask for 20 cycles (14.18 ns). The core registers need less. The tag unit and
  the event queue see the reset from c2 and the slices from c3, and every region is clocked from
  c6 on, so about 5 cycles would do for the core domain. The core side of each FIFO holds itself
  in reset until it has seen the rx side hold, so the handshake does not set the length either.
* ``cfg_rst_n`` must reach the register file on running cfg_clk edges before the divider is
  held. The cfg-domain synchronizer asserts within three cfg edges of the pin, and the register
  file takes its reset at the next edge, at most 6 core cycles after the pin. The core-side
  synchronizer asserts one to three core cycles after the pin, lands on one more register and
  holds the divider 6 core cycles later, so cfg_clk stops 8 to 10 core cycles after the pin, at
  least one core cycle after the register file's reset edge. None of the top's lane-pair, relay
  or port stages lies on this path. We ask for 16 cycles, six more than the whole sequence needs.
* ``rx_rst_nN`` passes the rx-side synchronizer's two flops and then the ``rxN_ready``
  register, so ``rxN_ready`` falls within three rx_clk periods (7.68 ns) of the pin. The pin must
  stay low until then, or the sender could see the reset released with ``rxN_ready`` still high
  and offer a beat that the hold then discards. Four rx_clk periods (10.24 ns, 14.4 core cycles)
  leave one rx period, 3.6 core cycles, of margin. The top's core_clk copy passes its
  synchronizer and the lane pair's register stage and opens a stopped slice's gate, so the
  slice's core side sees it at most 5 core cycles (3.55 ns) after the pin. The handshake again
  holds itself.

One domain alone
----------------

``rx_rst_nN`` resets slice N's FIFO from both sides. The rx side drives ``rxN_ready`` low within
three rx_clk periods of the pin falling. It clears its write pointer once the core side has
answered the hold, so ``gate_wptr`` can hold any value until then. The core side sees
the hold through a synchronizer, holds its read pointer and aborts the segment in its pipeline.
Both sides stay held until the core side has reported back. The abort waits until every piece
popped before the hold is framed, which can take longer than the handshake (a first piece may
wait behind an earlier segment of its connection until that one retires). The abort is then
deferred, and no new segment leaves the FIFO head until the aborted segment is no longer in
flight. All beats in the FIFO are discarded, including any accepted in the edges before
``rxN_ready`` fell. The segment in the pipeline is dropped without writing its context back,
except for the closed context after a header digest failure, which also frees the connection's
pool slot, and the row of a connection whose waiting control PDU the segment completed, which is
written back with that PDU skipped (see Control ring). Placement writes that it already sent stay
in host memory. An unfinished control PDU whose header ended in the segment gets a CTRL event
with the cut flag for its slot. When the engine delivers the segment again, the PDUs that the
segment completed before the abort are completed again (DONE repeats, and a control PDU that
began and ended in the segment takes a new slot), except the control PDU that waited at its
start. An ABORTED event is raised through a pending flag, so it does not wait for room in the
event queue. Segments wholly in the FIFO behind the aborted one are discarded without an event.

The segments that left the FIFO before the aborted one are finished as usual, and their
refusals are kept. The refusal crossing is left as it is, the rx side sends a refusal only while
its synchronized ``rx_rst_nN`` is high, and the core side answers the hold only once its pipeline
is empty and its last refusal has been acknowledged. Every refusal of a segment taken before the
reset has therefore been reported when ``rxN_ready`` rises, and ``rxN_refuse_valid`` stays low
from the third rx_clk edge after the pin falls until the pin rises. After the release, beats are
accepted again, and any beat that is not a segment's first and does not continue an accepted
segment is accepted and dropped. ``rxN_ready`` rises within 8 rx_clk cycles of the pin's release
when the pipeline is empty, and otherwise once it has emptied, which ``plN_ready`` held low or a
full event queue can delay without bound.

``core_rst_n`` resets all core_clk registers. Each slice's FIFO is reset from both sides in the
same way, and the rx ports stay not ready. A refusal that has not reached the rx port is dropped:
the core side clears its refusal toggle once it has seen the rx side's request, the rx side
clears its acknowledge, and the rx side leaves its hold only when the two agree, so the reset
never raises a refusal pulse. The core side keeps its request line to the rx side
low for as long as ``core_rst_n`` is low, so a core reset that arrives while an rx reset's
handshake is ending holds the rx side again. Beats accepted before ``rxN_ready`` fell are
discarded with the FIFO. The event queue is emptied, the counters and the slice window
registers (ring registers included) return to their reset values, and pending host accesses to
the core domain end with SLVERR. After the release each slice sweeps its 256 contexts to closed (256
cycles) and the tag unit sweeps its 2,048 entries to invalid (2,048 cycles), which also frees
every pool slot. The ports open, and lookups are served, one core cycle after a registered
all-sweeps-done (``gate_open``, STATUS[1]) rises, because each slice registers ``gate_open`` at its
edge. That is within 2,100 core cycles (1.49 us) of the release.
Until then tag commands and slice window accesses end in SLVERR. Registers on cfg_clk keep their
values, and cfg_clk keeps running.

``cfg_rst_n`` returns the register file to its defaults. The divider keeps running until the
cfg-domain synchronizer has asserted and then stops. On release the divider restarts first, and
a core register keeps the register file in reset for 5 core cycles after every restart, which
leaves 4 after the divider's first edge, two running cfg_clk edges whatever state the cfg-domain synchronizer powered up in. The
synchronizer itself releases two cfg_clk edges after the restart. At power-up all resets must
be asserted together. The AXI port accepts nothing while the register file is in reset, and
an AXI access in progress gets no response. A slice access or a tag command that the core domain
has taken at or before the cfg_clk edge on which the register file takes its reset completes
whole there (a tag command writes the table and runs its fence, with no acknowledge to the
host), and one not yet taken has no effect. TAG_CMD busy and STATUS[2] stay set after the reset
until such a fence has ended, so no write authorised by the old entry is still to come once
they read clear. A master must drop any transfer that it queued before
the reset. An AXI write that arrives after the release is a new access and acts on the reset
values of the registers. A cfg reset never creates
a command in the core domain, because all cfg_clk registers take the reset on the same edge.
The core domain and its traffic are not disturbed.

Clock trunk and gating
======================

core_clk enters mid-south. Beside the pin are the scan mux, the root buffer and ten regional
clock gates (kit ICG cells, ``u_gate_slice0`` to ``u_gate_slice7``, ``u_gate_tag`` and
``u_gate_events``) within 180 ps of the port. Each slice gate clocks the slice's ``core_clk``
port and its four SRAMs, the tag gate the tag unit and the tag table, and the event gate the
event queue. The core side of the host register bus lives in the slices, so it needs no region
of its own. A small ungated branch beside them clocks the gate controller, the wake and write-pointer
synchronizers, the reset synchronizers and the divider control. Below the gates the tree's
targets are flops within 640 ps of the port, skew within 60 ps in a region and 120 ps across the
hierarchy. The rx trees run always and are built to 640 ps and 60 ps.

Each gate's enable is one controller flop beside the gate, through at most one OR gate. The flop
sees the clock at full insertion (about 550 ps) and the gate at about 170 ps, so the enable has
709 + 0.95 x 170 - 1.05 x 550 - 21 = 272 ps, with 5% OCV and the setup uncertainty. After a
clock-to-Q of about 90 ps, one gate of about 30 ps and the ICG's enable setup of about 65 ps at
the slow corner, 87 ps remain. The controller stays within 20 um of the gates. The insertion
and cell delays here are estimates made before clock tree synthesis, and the trunk report
replaces them.

================= ==================================================================================
Gate              Enabled while
================= ==================================================================================
slice N           synchronized wake of slice N, or the controller's hold of slice N (core reset or
                  the 16 cycles after it, any sweep, ``gate_busy`` of slice N, rx reset of slice N,
                  a host request for slice N, a tag fence)
tag unit          core reset and the 16 cycles after it, any sweep, any slice held or waking, a
                  tag command pending, a tag fence
event queue       core reset and the 16 cycles after it, any sweep, any slice held or waking, an
                  event in the queue, any rx reset
================= ==================================================================================

Each hold stays set for 8 idle cycles after its last active cycle, so a gate closes only after 8
idle cycles.

The divider's gate sits on an early tap of the root (about 150 to 250 ps), outside the
controller's region. The divider's own register stands on the same tap, because it chooses
which core_clk edges the gate passes. The constraints create cfg_clk at the gate's output, so
the gate and its register form the cfg_clk source and are timed from the tap. The gate is not a
regional gate, and the register is not part of the ungated branch, whose window it would widen
by over 400 ps. The cfg_clk flops count with the core flops. Their tree is balanced into the
same window, they form a region of their own under the same targets as a gated region, and
they take part in the skew across the hierarchy.
In shift mode the divider's gate passes scan_clk through its test enable, so cfg_clk needs no
scan mux of its own.
Leaf clock gates are inferred by synthesis inside each region, so idle registers of a running
slice do not toggle. The FIFO entries are written with a plain enable, which synthesis turns
into leaf gates on the rx trees.

Trunk report
------------

The trunk report holds each level's final layout to the targets above. It times the func mode
at the slow, typical and fast corners with propagated clocks, the layout's SPEF and the
constraints' derates, and reads late arrivals at rising edges from each clock's port. The top
counts a slice's flops at the slice's clock pin plus their arrival in the slice's own report at
the same corner. Each of these rows is marked PASS or FAIL against its target:

- the latency at the clock pin of each regional gate
- the earliest and latest flop and the skew of each gated region, of the ungated branch and of
  the cfg_clk flops
- the skew over every core_clk and cfg_clk flop of both levels
- the earliest and latest flop and the skew of each rx tree
- the clock pins of each region's SRAMs, which must lead the mean arrival at the region's flops
  by 60 to 80 ps and stay within the flops' insertion target

The targets are judged at each corner except the SRAM lead, which is judged at the slow corner
only. The lead shrinks with the other delays at the faster corners (by a third or more at the
fast corner), so no single window can hold at all three. The report lists the divider's gate
and register without a target. A layout without a clock tree fails, and so does a top whose
regional gates differ from the ten named above.

Relay clocks
------------

The top's registers on port paths are the four relays' (718 each) and the event port's (259).
Sign-off holds each within 5% of the period (35.45 ps) of the mean clock arrival of all the
top's core_clk registers (7,401), at every corner, and the port budgets count from the register
nearest that mean. A relay runs on its slice's gated clock in the north port strip, so its
branch leaves the slice gate's head and runs some 550 to 750 um to the strip on a chain of
BUFx16f cells 120 um apart, then through a binary tree along the strip to 44 leaf gates of 16
registers each.

- Inside a relay, the leaf gates (ICGx4) drive their registers directly and the groups behind
  them are balanced to the latest, which leaves about 25 ps between a relay's earliest and
  latest register on the routed wires.
- Wire delay is the same at every corner in this kit and cell delay is not. A relay's branch
  carries about 250 ps of wire, against a few tens of ps in the tree builder's regions, so a
  relay stands about 20 ps later against the mean at the fast corner than at the slow corner.
  The relays are therefore placed midway, about 10 ps before the mean at the slow corner and
  10 ps after it at the fast corner, which keeps every relay register within about 25 ps.
- The tree stage balances the regions on estimated wires, and the route moves the relays by
  up to 20 ps. The ECO therefore measures the relays on the extracted wires and moves delay
  cells between a relay's branch and the slice pin's branch, which share the head, so that the
  slice's own registers keep their arrival.

The ``pl_ready`` ports reach each relay's valid flags, pointers and read copies through about
eight levels of logic. With the relays at the mean, the 355 ps budget leaves about 258 ps for
that logic at the slow corner, while the short branches into ``read_slot`` need hold at the
fast corner, so this window stays tight and is listed as open while it misses.

Floorplan
=========

The data flow runs south to north. Segments enter at the south edge and placements leave at
the north edge. The slices stand in two rows of four lanes, slices 0 to 3 in the south row and
4 to 7 in the north row. Each slice has its four SRAMs in one column on its outer side, with their
pins facing the slice (columns west of a slice are flipped MY). Lanes are mirrored in pairs, so
two slices face each other across one channel that carries their tag, event, host and gate
signals. A center column between lanes 1 and 2 holds, from south to north, the clock root,
gates and controller under the core_clk pin, the three tag SRAMs with the tag unit, and then the
event queue, register file and host logic. Only the ``ev_`` and ``s_axi_`` interface registers
sit at the east edge. A west-east spine between the rows carries each lane pair's buses to the
center column, and the event and AXI paths on to the east edge.

The sizes below are estimates made before synthesis. The outline is set again from the first
synthesis.

Slice
-----

The SRAM column is the two 64x256 macros (33.25 x 46.8 um each), the 256x128 (16.72 x 84 um) and
the 256x64 (16.72 x 42 um) stacked, so it is 33.25 um wide and 46.8 + 46.8 + 84 + 42 = 219.6 um
tall. The slice takes the column's height, 813 rows of 0.27 um (219.5 um).

We size the slice for 35,000 cells at 62% utilization. With about one cell in five a scan flop
(1.35 x 0.27 um) and the rest averaging 0.30 x 0.27 um, the kit's cells average about
0.137 um\ :sup:`2`. The slice then needs 35,000 x 0.137 / 0.62 = 7,700 um\ :sup:`2`, which at 220 um
tall is 35 um wide.

Tile, spine and die
-------------------

A lane tile is the SRAM column (33.25 um), a 4 um gap for the SRAM nets and halos, the slice
(35 um) and half of the 12 um pair channel (6 um), 78.25 um, about 80 um.

The spine is sized from the nets that cross its busiest cut, between the east pair's channel and
the center column. The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 =
36.5 tracks per um, 25.5 at 70% use. M2 is left to the repeaters.

.. list-table::
   :header-rows: 1

   * - Nets across the east cut of the spine
     - Count
   * - 4 slices x 203 own nets (lookup request 20, tag response, hit and fence acknowledge 3, events
       130, host request, acknowledge and read data 34, gate 12, gated clock 1, rx clock to its root
       mux and back and rx reset 3)
     - 812
   * - shared nets (tag response address and length 96, fence request and tag 12, host write bus 41,
       ``gate_open``, core reset, scan enable and test mode 4)
     - 153
   * - ``ev_`` port path 130, ``s_axi_`` port path 146, ``cfg_phase`` and ``cfg_rst_n`` 2
     - 278
   * - total
     - 1,243

At 25.5 nets per um the spine must be 1,232 / 25.5 = 48.3 um wide, so we take 49 um, above the
45 um floor. The tag
response and the host write bus are shared nets, driven once for all slices. Had they been
separate per slice, the cut would hold about 1,640 nets and need 65 um.

The die is then 4 + 219.6 + 49 + 219.6 + 4 = 496 um tall with the 4 um port strips, about 500 um.
Across, four tiles take 320 um and the center column about 100 um (three tag SRAMs of
20.33 x 166.6 um side by side take 61 um with halos at 69 um, and the top's logic fills the
rest), so the die is about 420 um wide. The aspect ratio is 500 / 420 = 1.19, within 1.2. If the
slices come out larger, the tiles widen and the die becomes squarer.

A first trial synthesis of an early slice RTL (``DATA_BYTES`` = 32, slow corner) gave 88,250
cells with 17,239 flops, two and a half times the estimate. At that size and the same average
cell the slice is about 88 um wide, the tile about 132 um and the die about 626 x 496 um, an
aspect ratio of 1.26, beyond 1.2. The outline is therefore set again from the synthesized area
once the slice RTL is stable, and the cell count of the slice has to come down for the plan to
hold.

Crossings
---------

Segments for north-row slices cross the south row, and placements from south-row slices cross
the north row, on M7 over the slice (slices route to M6), with repeaters in the spine. About 363
rx nets cross a south tile and 354 placement nets a north tile. M7 over the 35 um slice gives
547 tracks, 383 at 70% use, and the rest of the tile adds more.

Each pair channel carries the control nets of its two slices in one row north or south to the
spine. At 70% use the 12 um channel holds about 540 nets on M3, M5 and M7. The placed top
brings 628 to 635 nets through each channel's mouth next to the spine, 270 to 345 from each
slice, and the event data alone are about 280 of them. No net can leave the channel on the
way: the SRAM columns stand on the slices' far sides, and over a slice the top has only
vertical M7, which a net reaches only from an M7 pin inside the slice. The channels therefore
overflowed at global route (run 10). The slice's event port now sends four 32-bit words, which
takes about 190 nets out of each mouth, and the top's global route after the tree has had no
overflow in the channels since (run 15).

A south lane's pl ports lie on the north edge over the whole tile, on tracks clear of the north
lane's pins, each above its relay's port buffer. The north port strip holds the four relays and
the port buffers, and its height is derived in the floorplan script from the largest relay's
area (about 8 um). The south port strip holds only the rx port buffers. The top's rx data reach
a slice's pins about with its clock, so each slice takes its rx inputs up to 80 ps before its own
mean rx_clk arrival and keeps the hold cells that they need behind its pins. Stacked SRAMs stand two M4 tracks (96 nm) apart, because the wide M4
obstruction of each macro needs 72 nm to the next one. The center column is widened until the
last M5 supply strap pair ends at least 1 um inside the east edge, clear of the ``ev_`` and
``s_axi_`` pins.

Routing layers are M1 to M6 in the slice and M1 to M7 in the top. Power is on M8 and M9 in the
top, fed down to the slices' M6 straps and to M5 straps over the SRAMs, whose supply pins are on
M4.

Power
=====

Idle standard-cell power, with connections open and no traffic, must be at most 15% of full-load
standard-cell power. With all slices, the tag unit and the event queue gated, only the root,
the ungated branch and the rx trees toggle. The sustained workload of the testbench has an idle
window and a full-load window that give the activity for both figures.

SLVT cells are at most 32% of all cells. Static IR drop is at most 2% per rail in total, shared
as 1.5% in the top and 0.5% in a slice. Each SRAM is counted at 3 mW, so the 35 macros draw about
105 mW. That figure rests on the kit's typical-only SRAM models and is an estimate.

Scan
====

Both levels are full scan. Flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement. Each chain stays in one clock domain and one level,
holds at most 1,500 flops, and never ends on the first stage of a synchronizer.

============= ================================= ==========================================
Level         Chains                            Domain
============= ================================= ==========================================
slice         scan_in[1:0], scan_out[1:0]        rx_clk
slice         scan_in[13:2], scan_out[13:2]      core_clk
top           scan_in[115:112], scan_in[117]     core_clk
top           scan_in[116]                      cfg_clk
============= ================================= ==========================================

Slice N's chains come out on its ports and go straight to the top's
``scan_in[14N+13:14N]`` and ``scan_out[14N+13:14N]``. A chain of 1,500 flops loads in 7.5 us at
scan_clk's 5 ns.

The top synthesizes to 7,326 core_clk flops and 413 cfg_clk flops, so each of its five core_clk
chains holds at most 1,466 flops. That leaves room for 174 more core_clk flops in the top before
it needs a sixth chain, which is why the event queue keeps a store of only five entries beside
its two assembly buffers per slice.

Protocol models
===============

Segment ordering, the out-of-order run and the context read-modify-write pipeline are modelled
in Murphi at the smallest sizes at which requests collide.

The message model has two connections sharing one pool slot, streams of two PDUs with a
two-byte header (digest included) and three data bytes, and segments of one to three bytes
delivered in any order. A refused or aborted segment can come again. One header digest failure,
an rx abort between a segment's processing and its write-back, a close and one reopen are
included. The model checks that data bytes enter the running and run CRCs once and in order,
that a merge happens only at the run start, that a PDU's digest covers its data exactly once,
that each slot has one owner and none leaks, that a held header has its slot, that the bytes
taken are the expected prefix plus the run, and that no state refuses all moves. It holds one
segment per connection in flight.

The pipeline model runs the context pipeline cycle by cycle with two connections, contexts
reduced to version numbers, segments of one or two pieces, host open and read commands in the
same stream, a FIFO of three, a write buffer of three, the read issued at the FIFO head and
resolved from the SRAM output a cycle later, and the write-back two cycles after that. A
downstream hold lets the FIFO fill so that pieces issue back to back. The model checks that
each context read returns the last value written back in program order, that no write-back is
lost, that the buffer stays packed and never overflows, and that no state refuses all moves.

Both models leave out real digests and PDU types, tags, placement, events, more than one pool
slot, more than two connections and pieces smaller than a beat. When last run, the message model
explored 27,560 states and the pipeline model 3,248,075 states, both without error.

The models settled these points of the design.

* A segment that completes a split header whose digest fails, and is then aborted by an rx
  reset, writes a closed context that also drops the held header bytes and frees the slot.
  Writing only the closed mark left held bytes without a slot.
* A close drops the held header bytes as well as the slot.
* A context read takes the newest value first: the segment just ahead in the pipeline, then the
  newest write-buffer entry of the connection, then the SRAM. Without forwarding from the stage
  ahead, back-to-back one-piece segments of one connection read a stale context after a hold,
  and a buffer searched oldest first returned the older of two queued write-backs.
* A segment's first piece issues only while the buffer entries and the write-backs in flight
  leave room for its own write-back.
* A refused segment changes nothing, and the merge happens at the end of the in-order segment
  that reaches the run start.

Each counterexample is also a testbench case. The aborted split header with a failed digest is
in the ``rx_reset`` run, and back-to-back one-beat segments of one connection behind a full
FIFO are in the ``order`` run.

The message model keeps one segment of a connection in flight, and the pipeline model has no
pool, so neither could reach the race of two connections on one pool slot (design review
S15). The bench's pool run covers it.

RTL freeze
==========

The RTL of both levels is frozen at commit 966ff9b, after the fixes of design review findings
S11 to S16 and the placement relays' read-slot copies. A later change of the RTL needs a reason
from a report, a review or a failing test, and is named with that reason in the design review
table or a run record.

Since the freeze, the slice's ingress has changed for finding S17: a core reset keeps the
FIFO's request line to the rx side low until it is released. The slice then changed for ten
defects that directed cases at the ports showed, each with a bench case or a formal check that
fails on the earlier RTL (``runs/r17_slice_defects.rst``):

* the output stage writes a stopped data PDU back as SKIP by the record that stops it, with no
  slice-wide stop register;
* the framer moves the run start towards the expected sequence as in-order data passes;
* the context unit keeps a write-buffer entry from draining in the cycle after a read of its
  connection;
* a teardown drops the connection's records until a segment reads its context, and counts the
  segment already in flight in CNT_CLOSED_DROP;
* a segment that ends at an iSCSI header's length fields writes the PDU's real end;
* a control PDU that would wait for a ring slot held by a PDU waiting for its next segment is
  refused with reason 8;
* the header digest is checked before length fields that cannot be framed are acted on;
* C2HTermReq is framed without digests, its data right after the header;
* the ingress clears the refusal toggle only once the rx side is held;
* the data after a control header is written in the cycle after the header.

Four more defects then changed the slice, again each with a bench case that fails on the earlier
RTL (run record r18, ring and pool refusals):

* a segment without a pool slot is refused from the first byte of the header that it leaves
  unfinished (reason 3), not at its first piece, so a full ring never waits on a segment that the
  pool refuses;
* an rx reset no longer drops a refusal, and ``rxN_ready`` rises only once every segment taken
  before the reset has finished and its refusal has been reported;
* a type-0x03 header of HLEN 8 with the header digest on is counted in CNT_RESERVED;
* a control header of up to 32 bytes whose cut places no data is written in its record's own
  cycle, which holds a run of 24-byte CapsuleResp PDUs to the event port's rate wherever its
  boundaries fall.

Before finding S17, only the assertions' reset guards in the top's units had changed. Gate-level
runs from a random or all-ones start fired ``fence_tag_held`` at the second clock edge, because
the registers that carry a reset to a unit power up at any level and had armed the guard
without a reset. Each guard now waits for four edges with the reset low (two on cfg_clk), and
synthesis gives the same netlist as before.
