=======================
Mainsheet-PDU interface
=======================

The block has eight segment inputs, eight placement outputs, one event output and one AXI4-Lite
register port, and the slice repeats the first two at its own boundary. All signals are active
high unless their name ends in ``_n``. A transfer on a valid/ready channel happens at a rising
edge of the channel's clock where both are high. Once valid is high, the sender keeps it high
and keeps the channel's other outputs stable until the transfer, and the receiver may hold ready
low for as long as it likes. No port accepts a transfer while the logic behind it is in reset,
apart from the synchronizer delay at the rx ports described below.

Ports of pdu
============

N is 0 to 7. Each ``rxN_`` group connects straight to ``u_sliceN``, and so do the ``plN_`` groups of
slices 4 to 7. The ``plN_`` groups of slices 0 to 3 pass a two-entry register stage in the north
port strip (``u_pl_relay0`` to ``u_pl_relay3``), because those slices sit in the south row and their
ports are at the north edge. The relay shows the entry at its head through a multiplexer, so
``plN_ready`` reaches only the relay's valid flags and pointers, and ``plN_addr``, ``plN_data`` and
``plN_be`` of those slices come from a register through one multiplexer level.

================== ===== ====== ========== ======= ===============================================================
Port               Dir   Width  Clock      Side    Meaning
================== ===== ====== ========== ======= ===============================================================
core_clk           in    1                 south   core clock, 709 ps, pin at mid-south
core_rst_n         in    1      async      south   core reset
cfg_rst_n          in    1      async      east    register file reset
rx_clkN            in    1                 south   rx clock of slice N, 2.56 ns, beside ``rxN_``
rx_rst_nN          in    1      async      south   rx reset of slice N, beside ``rxN_``
rxN_valid          in    1      rx_clkN    south   beat valid
rxN_ready          out   1      rx_clkN    south   beat accepted when valid and ready are high
rxN_data           in    256    rx_clkN    south   byte i of the beat is ``rxN_data[8i+7:8i]``
rxN_first          in    1      rx_clkN    south   first beat of a segment
rxN_last           in    1      rx_clkN    south   last beat of a segment
rxN_bytes          in    6      rx_clkN    south   valid bytes in the beat, 1 to 32, in bytes 0 to rxN_bytes-1
rxN_conn           in    8      rx_clkN    south   connection within the slice, sampled on the first beat
rxN_seq            in    32     rx_clkN    south   TCP sequence number of the segment's first byte, sampled on
                                                   the first beat
rxN_refuse_valid   out   1      rx_clkN    south   one-cycle pulse, bytes of a segment were refused
rxN_refuse_conn    out   8      rx_clkN    south   connection of the refused segment
rxN_refuse_seq     out   32     rx_clkN    south   sequence number of the first refused byte
rxN_refuse_len     out   16     rx_clkN    south   number of refused bytes
plN_valid          out   1      core_clk   north   placement write valid
plN_ready          in    1      core_clk   north   DMA accepts the write
plN_addr           out   64     core_clk   north   host byte address of lane 0
plN_data           out   256    core_clk   north   lane i is written to ``plN_addr + i`` when ``plN_be[i]``
plN_be             out   32     core_clk   north   byte enables, lanes 0 to n-1 with n from 1 to 32
ev_valid           out   1      core_clk   east    event valid (register at the east edge)
ev_ready           in    1      core_clk   east    host side accepts the event
ev_data            out   128    core_clk   east    event (register at the east edge)
s_axi_*            \     \      cfg_clk    east    AXI4-Lite slave, 32-bit address and data (table below)
cfg_phase          out   1      core_clk   east    register, high in the core_clk cycle that ends on a
                                                   cfg_clk rising edge
scan_clk           in    1                 south   scan shift clock, 5 ns
scan_en            in    1      scan_clk   south   scan enable
test_mode          in    1      static     south   high in shift mode
scan_in            in    118    scan_clk   south   chain inputs, [14N+13:14N] slice N, [117:112] the top's own
scan_out           out   118    scan_clk   south   chain outputs, same order
================== ===== ====== ========== ======= ===============================================================

================== ===== ====== ========================================================
AXI4-Lite port     Dir   Width  Notes
================== ===== ====== ========================================================
s_axi_awvalid      in    1
s_axi_awready      out   1      register
s_axi_awaddr       in    32     byte address, bits [1:0] ignored
s_axi_wvalid       in    1
s_axi_wready       out   1      register
s_axi_wdata        in    32
s_axi_wstrb        in    4      honoured on global registers, must be 0xF in slice windows
s_axi_bvalid       out   1      register
s_axi_bready       in    1
s_axi_bresp        out   2      OKAY (0) or SLVERR (2)
s_axi_arvalid      in    1
s_axi_arready      out   1      register
s_axi_araddr       in    32     byte address, bits [1:0] ignored
s_axi_rvalid       out   1      register
s_axi_rready       in    1
s_axi_rdata        out   32     register
s_axi_rresp        out   2      OKAY (0) or SLVERR (2)
================== ===== ====== ========================================================

The top's scan chains are ``scan_in[115:112]`` and ``scan_in[117]`` on core_clk and ``scan_in[116]``
on cfg_clk.

Ports of pdu_slice
==================

Every slice output is a register output. Inputs from the tag unit and ``gate_open`` are registered
at the slice's edge. The context and pool SRAM outputs are the only inputs used before a register.
In the top, ``core_rst_n``, ``gate_rx_rst_n``, ``tag_fence_req`` and ``tag_fence_tag`` come from a
register stage beside each lane pair (``u_pair_stage0`` to ``u_pair_stage3``), and
``tag_resp_addr`` and ``tag_resp_len`` from a copy of the answer register for each side of the
centre column in the spine (``u_answer_west``, ``u_answer_east``).

=============== ===== ====== ========== ==================================================================
Port            Dir   Width  Clock      Meaning
=============== ===== ====== ========== ==================================================================
core_clk        in    1                 the slice's gated core clock
rx_clk          in    1                 the slice's rx clock
core_rst_n      in    1      core_clk   core reset, synchronized by the top on the ungated branch and
                                        registered once more beside the lane pair
rx_rst_n        in    1      async      rx reset pin, synchronized inside the slice onto rx_clk
gate_rx_rst_n   in    1      core_clk   rx_rst_n synchronized onto core_clk by the top and registered
                                        beside the lane pair
test_mode       in    1      static     high in shift mode
scan_en         in    1      scan_clk   scan enable
scan_in         in    14     scan_clk   [1:0] rx_clk chains, [13:2] core_clk chains
scan_out        out   14     scan_clk   chain outputs, stitched after placement
rx_valid        in    1      rx_clk     as ``rxN_valid``
rx_ready        out   1      rx_clk     as ``rxN_ready``
rx_data         in    256    rx_clk     as ``rxN_data``
rx_first        in    1      rx_clk     as ``rxN_first``
rx_last         in    1      rx_clk     as ``rxN_last``
rx_bytes        in    6      rx_clk     as ``rxN_bytes``
rx_conn         in    8      rx_clk     as ``rxN_conn``
rx_seq          in    32     rx_clk     as ``rxN_seq``
rx_refuse_valid out   1      rx_clk     as ``rxN_refuse_valid``
rx_refuse_conn  out   8      rx_clk     as ``rxN_refuse_conn``
rx_refuse_seq   out   32     rx_clk     as ``rxN_refuse_seq``
rx_refuse_len   out   16     rx_clk     as ``rxN_refuse_len``
pl_valid        out   1      core_clk   as ``plN_valid`` (slices 0 to 3: towards the relay)
pl_ready        in    1      core_clk   as ``plN_ready`` (slices 0 to 3: a register of the relay)
pl_addr         out   64     core_clk   as ``plN_addr``
pl_data         out   256    core_clk   as ``plN_data``
pl_be           out   32     core_clk   as ``plN_be``
ctx_ce          out   1      core_clk   enable of both context SRAMs
ctx_we          out   1      core_clk   write
ctx_addr        out   8      core_clk   connection
ctx_wdata       out   192    core_clk   [127:0] main row, [191:128] run row
ctx_rdata       in    192    core_clk   SRAM output, not registered in the top, valid after the read edge
pool_ce         out   1      core_clk   enable of both pool SRAMs
pool_we         out   1      core_clk   write of a whole 64-byte slot
pool_addr       out   6      core_clk   slot
pool_wdata      out   512    core_clk   slot byte i at [8i+7:8i], [255:0] first macro, [511:256] second
pool_rdata      in    512    core_clk   SRAM output, not registered, valid after the read edge
tag_req         out   1      core_clk   one-cycle pulse, look up ``tag_req_tag``
tag_req_tag     out   11     core_clk   tag 0 to 2047
tag_req_conn    out   8      core_clk   requesting connection
tag_resp        in    1      core_clk   one-cycle pulse, answer to the outstanding lookup
tag_resp_hit    in    1      core_clk   entry valid and owned by this slice and connection
tag_resp_addr   in    64     core_clk   buffer address, valid only with ``tag_resp``
tag_resp_len    in    32     core_clk   buffer length in bytes, valid only with ``tag_resp``
tag_fence_req   in    1      core_clk   fence request (level)
tag_fence_tag   in    11     core_clk   index of the written tag, stable while the request is high
tag_fence_ack   out   1      core_clk   fence acknowledge (level), falls after ``tag_fence_req`` falls. The
                                        slice's clock must run until it has fallen, and a new request waits
                                        for it
ev_valid        out   1      core_clk   event word valid
ev_ready        in    1      core_clk   event queue takes the word, a register in the top
ev_data         out   32     core_clk   event word, bits [31:0] of the event first
ev_last         out   1      core_clk   high with the fourth word of an event
host_req        in    1      cfg_clk    four-phase request from the register file
host_we         in    1      cfg_clk    write
host_addr       in    8      cfg_clk    byte offset in the slice window, word aligned
host_wdata      in    32     cfg_clk    write data
host_ack        out   1      core_clk   four-phase acknowledge
host_rdata      out   32     core_clk   read data, valid while ``host_ack`` is high
gate_wake       out   1      rx_clk     the FIFO holds a beat as the write side sees it, set on the edge
                                        that writes a beat
gate_wptr       out   4      rx_clk     the FIFO's Gray-coded write pointer
gate_wptr_sync  in    4      core_clk   ``gate_wptr`` after the top's synchronizer on the ungated branch
gate_busy       out   1      core_clk   work in flight (pipeline, buffers, events, host command, merge,
                                        an outstanding tag lookup, a fence not yet acknowledged)
gate_swept      out   1      core_clk   the slice's context sweep after core reset has finished
gate_open       in    1      core_clk   all sweeps done, the slice's rx port and lookups may open
=============== ===== ====== ========== ==================================================================

The cfg_clk inputs of the slice come from cfg_clk registers and are timed into core_clk. The
register file drives ``host_we``, ``host_addr`` and ``host_wdata`` one cfg_clk cycle before it
raises ``host_req`` and holds them until ``host_ack`` has fallen. The slice samples them on
core_clk only while ``host_req`` is high. The register file takes ``host_rdata`` at the cfg_clk
edge after the one at which it first sees ``host_ack`` high.

Segment input
=============

A segment is a run of beats from a beat with ``rx_first`` to a beat with ``rx_last`` (a one-beat
segment has both). Every beat but the last carries 32 bytes, and the last carries ``rx_bytes``.
The connection and sequence number are taken from the first beat. Beats of one segment are
consecutive transfers on the port, although valid may drop between them. A segment can be at
most 65,535 bytes long.

``rx_ready`` is low while any reset behind the port is active, while the FIFO is full, after a
core reset until all sweeps have finished, and after an rx reset until the slice has finished
every segment that it took before the reset. The resets reach it through synchronizers, so it
falls within three rx_clk periods of ``rx_rst_nN`` falling and within 13.35 ns of ``core_rst_n``
falling. Beats accepted in that window are discarded with the FIFO. A beat that is not a
segment's first, and that does not continue a segment accepted since the last reset, is
accepted and dropped. This lets the sender finish a segment cut by a reset.

A refusal is a one-cycle pulse of ``rx_refuse_valid`` with the connection, sequence number and
length of the refused bytes. These are the whole segment, except after a control PDU refused for
a full ring (reason 8) or a header refused for want of a pool slot (reason 3) after earlier PDUs
of the segment, where they run from that PDU's first byte to the segment's end and the bytes
before it have been taken. The fields hold their value until the next pulse. Refusals of a
slice are reported in the order the slice made them. A refusal crosses from the core clock
with a handshake, so the slice's pipeline waits if it refuses again before the previous one has
crossed (about four rx cycles).

An rx reset drops no refusal. A refusal of a segment taken before ``rx_rst_nN`` fell is reported
after the pin has risen, at the latest in the cycle in which ``rx_ready`` rises again, and no
refusal is reported from the third rx_clk edge after the pin falls until it rises. A core reset
drops every refusal that has not yet been reported.

Placement output
================

Each placement write carries ``n`` bytes (1 to 32) for the addresses ``pl_addr`` to
``pl_addr + n - 1``, in lanes 0 to n-1, with ``pl_be`` set for exactly those lanes. Addresses need
not be aligned. A slice writes the data of one PDU in increasing address order, and the PDUs of
a slice in the order of their bytes in the connection's stream, except that a run's data is
written when it arrives. How a PDU's data is cut into writes is not specified, and a testbench
should compare the bytes written, not the writes. Each byte of a placed PDU is written once,
unless an rx reset aborts its segment after the byte was written and the sender delivers the
segment again.

A control PDU is written to its ring slot from the slot's first byte, header first and then
data, for the length that its CTRL event gives.

Events
======

An event is a 128-bit word on ``ev_data``. Every event comes from a slice, and the top's event
queue writes the slice number into bits [6:4].

At the slice's port an event travels as four 32-bit words, bits [31:0] first, then [63:32],
[95:64] and [127:96]. Each word is one valid/ready transfer, and ``ev_last`` is high with the
fourth word only. The words of one event go in order with no other event's words between them,
and ``ev_valid``, ``ev_data`` and ``ev_last`` come straight from registers. A slice therefore
sends at most one event every four cycles. The event queue puts the words together in two
buffers of its own for each slice, so that one event can fill while the other waits for the
merge, and drives each slice's ``ev_ready`` from a register. The ready stays high while the two
buffers have room for every word that may still land, so the queue takes a slice's words back to
back and keeps up with one event every four cycles from each slice. The ``ev_`` port carries one
event a cycle for all eight slices.

========== ============= =========================================================================
Bits       Field         Meaning
========== ============= =========================================================================
[3:0]      type          1 DONE, 2 HDR_DIGEST, 3 NOT_PLACED, 4 ABORTED, 5 CTRL, 6 CLOSED
[6:4]      slice         slice that raised the event
[14:7]     connection    connection within the slice
[15]       data digest   data digest failed (DONE, CTRL)
[19:16]    reason        NOT_PLACED reason (table below)
[20]       protocol      0 NVMe/TCP, 1 iSCSI
[31:21]    tag           see the table of types
[63:32]    length        see the table of types
[95:64]    sequence      see the table of types
[127:96]   offset        DONE: buffer offset just past the PDU's data. Zero for other types
========== ============= =========================================================================

.. list-table::
   :header-rows: 1

   * - Type
     - Tag [31:21]
     - Length [63:32]
     - Sequence [95:64]
   * - DONE
     - tag
     - 0
     - just past the PDU
   * - HDR_DIGEST
     - 0
     - 0
     - the PDU's first byte
   * - NOT_PLACED (1, 2, 6)
     - 0
     - segment length
     - the segment's first byte
   * - NOT_PLACED (3, 8)
     - 0
     - bytes refused
     - the first byte refused
   * - NOT_PLACED (4, 5, 7, 9)
     - tag
     - the PDU's data length
     - first byte of the segment in which the PDU was stopped
   * - ABORTED
     - 0
     - bytes of the segment taken before the abort
     - the segment's first byte
   * - CTRL
     - 0
     - slot index in [43:32], cut flag in [44], bytes written in [59:48]
     - the PDU's first byte, 0 with the cut flag
   * - CLOSED
     - 0
     - 0
     - 0

A NOT_PLACED event with reason 7 that a later segment of the PDU raises (the tag found invalid
at its new lookup) gives in its length field the data still to come at that segment's first
byte, because the context does not keep the PDU's data length.

For reason 9 the tag is bits [10:0] of the header's CCCID or Initiator Task Tag, read as for a
data PDU, and the length is the PDU's data length.

Fields that a type does not use are zero. The protocol bit is set for every type but CLOSED.
A CTRL event with the cut flag gives a slot whose control PDU will not complete (see the
specification's Control ring). Its bytes written and its data digest bit are zero. The
DONE event's offset is DATAO or BufferOffset plus the data length, and with the PDU's data
length known to the host from its command it gives the PDU's data range.

======= ====================================================================
Reason  Meaning
======= ====================================================================
1       out of order outside the run rules (refused)
2       overlaps bytes already taken, or older than the expected sequence
3       in order, no pool slot for the connection and none free (refused):
        the segment from the first byte of a header that it leaves
        unfinished, or the whole segment when it continues a header begun
        in a segment still in flight
4       data PDU whose whole length, digests and padding included, is 4 MiB
        or more
5       data offset of 4 MiB or more, or data range past 4 MiB or past the
        buffer length
6       the run would reach 64 KiB (refused)
7       tag miss (entry invalid, or owned by another slice or connection)
8       control PDU that found the ring full while another control PDU with
        a slot waits for a later segment (refused from its first byte)
9       control PDU over 256 bytes, digests and padding included
======= ====================================================================

=========== ==================================================================================
Type        Raised when
=========== ==================================================================================
DONE        a data PDU's last byte has passed and its last placement write has completed
HDR_DIGEST  a header digest failed, the connection is now closed
NOT_PLACED  a segment or PDU was not placed, with its reason
ABORTED     an rx reset aborted the segment in the pipeline
CTRL        a control PDU's last ring write has completed, or the PDU was cut (cut flag)
CLOSED      a close command has written the closed context
=========== ==================================================================================

Register map
============

Registers are 32 bits wide at byte addresses. Global registers are on cfg_clk. Each slice has a
window of 256 bytes at ``0x1000 + 0x100 x N``, whose registers are in the slice on core_clk and
are reached through the register file's slice bus. Addresses with any of bits [31:13] set, and
addresses not listed, read 0 and answer OKAY, and writes to them are ignored. Writes to
read-only registers are ignored.

Tag commands and slice window accesses need the core domain. They end in SLVERR while core
reset is active or ``gate_open`` is low, and an access in progress when core reset asserts also
ends in SLVERR. A slice window write with ``s_axi_wstrb`` other than 0xF ends in SLVERR.

Global registers
----------------

======= ============== ====== ======== ===================================================================
Offset  Name           Access Reset    Fields
======= ============== ====== ======== ===================================================================
0x0000  ID             RO     \        0x50445531
0x0004  STATUS         RO     \        [0] core in reset, [1] ``gate_open``, [2] tag command busy
0x0010  TAG_INDEX      RW     0        [10:0] tag index
0x0014  TAG_ADDR_LO    RW     0        buffer address [31:0]
0x0018  TAG_ADDR_HI    RW     0        buffer address [63:32]
0x001C  TAG_LEN        RW     0        buffer length in bytes
0x0020  TAG_OWNER      RW     0        [2:0] slice, [15:8] connection, [31] valid
0x0024  TAG_CMD        RW     0        write 1 to write entry TAG_INDEX from the four registers above,
                                       write 2 to read it into them, other values are ignored.
                                       Reads [0] busy
======= ============== ====== ======== ===================================================================

A tag command copies TAG_INDEX and the entry registers when it starts, so the host can write the
next entry's values while a command runs. A command written while busy ends in SLVERR and has no
effect. A read command loads TAG_ADDR_LO, TAG_ADDR_HI, TAG_LEN and TAG_OWNER when it completes.
A host write to one of them in the same cycle wins.

A write command is busy until its fence completes (see Ordering). A read command is busy for a
few cycles. Both take a table cycle that no slice requests, or the next cycle after waiting 64.

Slice window
------------

Offsets are from ``0x1000 + 0x100 x N``. The slice registers are cleared by core reset to the
values in the table. Offsets not listed read 0 and ignore writes.

======= ================ ====== ====== ============================================================
Offset  Name             Access Reset  Fields
======= ================ ====== ====== ============================================================
0x00    CTX_CONN         RW     0      [7:0] connection for CTX_CMD
0x04    CTX_CMD          RW     0      write 1 open, 2 close, 3 read, other values are ignored.
                                       Reads [0] busy. A command written while busy is ignored
0x08    CTX_SEQ          RW     0      initial expected sequence for open
0x0C    CTX_FLAGS        RW     0      [0] protocol, [1] header digest on, [2] data digest on
0x10    CTX_READ0        RO     0      context bits [31:0] after a read command
0x14    CTX_READ1        RO     0      context bits [63:32]
0x18    CTX_READ2        RO     0      context bits [95:64]
0x1C    CTX_READ3        RO     0      context bits [127:96]
0x20    CTX_READ4        RO     0      context bits [159:128] (run start and length)
0x24    CTX_READ5        RO     0      context bits [191:160] (run CRC)
0x40    RING_BASE_LO     RW     0      ring base [31:8] in bits [31:8], bits [7:0] read 0 and are
                                       ignored on write
0x44    RING_BASE_HI     RW     0      ring base [63:32]
0x48    RING_SLOTS_LOG2  RW     1      [3:0] n, the ring has 2^n slots. A write of 0 sets 1 and a
                                       write above 12 sets 12
0x4C    RING_PROD        RO     0      [12:0] slots taken, advanced with each control PDU's first
                                       write, wraps at 2^13
0x50    RING_CONS        RW     0      [12:0] slots released by the host
0x80    CNT_DONE         RO     0      DONE events
0x84    CNT_HDR_DIGEST   RO     0      header digest failures
0x88    CNT_DATA_DIGEST  RO     0      data digest failures (DONE and CTRL)
0x8C    CNT_RESERVED     RO     0      reserved PDUs dropped
0x90    CNT_CLOSED_DROP  RO     0      segments dropped on closed connections
0x94    CNT_NOT_PLACED   RO     0      NOT_PLACED events
0x98    CNT_ABORTED      RO     0      ABORTED events
0x9C    CNT_CTRL         RO     0      CTRL events without the cut flag
======= ================ ====== ====== ============================================================

The context bits are those of the specification's context table, main row in [127:0] and run
row in [191:128]. Counters are 32 bits and wrap.

Open writes a fresh context for CTX_CONN (expected sequence CTX_SEQ, section HEADER, CRC all
ones, no run, the flags, open) and frees the connection's pool slot. Close writes a closed
context, frees the slot and raises a CLOSED event. Open and close read the context first, and
when the connection's control PDU waits for a later segment, they raise a CTRL event with the cut
flag for its slot, ahead of a close's CLOSED event. Read copies the context into CTX_READ0 to
CTX_READ5. A command waits until the slice has no segment in flight and its write buffer has
drained, and a close also until the placement output buffer is empty. CTX_CMD busy clears
when the command has been written. Segments that arrive meanwhile wait in the FIFO.

The slice answers a host access on ``host_ack`` one core cycle after it sees ``host_req`` and
drops ``host_ack`` one cycle after ``host_req`` falls. A write takes effect in the cycle in which
``host_req`` is first seen with ``host_ack`` low.

Ordering
========

The block's order rules are given below for every place where two requests can meet on one
address or resource. Where the order is free, a testbench must accept either outcome.

Host tag write and a lookup of the same tag
  The table takes one access a cycle, so the two never meet in one cycle. A lookup granted
  before the write returns the old entry, and one granted after it returns the new entry. The
  write completes only after its fence, so once TAG_CMD busy has cleared, no placement write
  authorised by the old entry is still to come.

Fence against new lookups
  Lookups go on during a fence and are never held by it. Every lookup granted after the table
  write sees the new entry. The fence waits only for placement writes that used a lookup
  answered before the fence request rose, and a slice drops only the answers it holds for the
  fenced tag. A second tag command waits for the first one's fence
  (written while busy it ends in SLVERR).

  For slices 0 to 3 a slice's acknowledge counts the handshakes with its relay at the north edge.
  The fence therefore also waits until every write that the relay held when the last
  acknowledge was computed has completed its handshake at ``plN``, so TAG_CMD busy and
  STATUS[2] clear only after the port handshake of every write authorised by the old entry.
  The relay holds at most two writes, and writes that reach it later are not waited for.

Lookups of one tag from two slices
  Each is served in its own cycle and sees the entry of that cycle. Only the owner hits.

Host context command and a segment of the same connection
  A command acts only when no segment is in flight in the slice, so it acts between two segments
  and never inside one. A segment that left the FIFO head first is handled with the old context
  and written back before the command acts. Segments after an open use the new context, and
  segments after a close are dropped as closed. When a command arrives while a segment's first
  piece is at the FIFO head, which goes first is free.

Event against placement
  DONE and CTRL events leave the slice only after the handshake of every placement write that
  the slice issued before them, the last write of their PDU included. A close waits for an
  empty placement buffer before it acts, so CLOSED follows every placement write of the slice
  issued before the close. HDR_DIGEST, NOT_PLACED and ABORTED report nothing placed, and their
  order against placement writes still in flight is free. Events of one slice reach ``ev_`` in
  the order the slice raised them. Events of different slices are merged round-robin and their
  order is free.

  For slices 0 to 3 the slice's handshake is the one with its relay at the north edge, not the port's.
  The event queue therefore holds such a slice's event, once its last word has landed, until
  every write that the relay held two cycles earlier has completed its handshake at ``plN``. The
  relay holds at most two writes, so the wait is bounded, and an event finds nothing to wait for
  when the relay is empty. A DONE or CTRL event of any slice thus leaves ``ev_`` only after the
  port handshake of its PDU's last write.

  An rx reset raises ABORTED once the pieces popped before its hold are framed. The events of the
  PDUs that the aborted segment framed before the hold (DONE, CTRL and NOT_PLACED) can therefore
  come before or after ABORTED, and that order is free. So is the order of ABORTED and the CTRL
  event with the cut flag that the abort raises for a control PDU whose header ended in the
  segment. That event follows every placement write that the slice issued before it.

Control header and a full ring
  A control PDU whose header ends with no free slot, counting the control headers ahead of it,
  waits for one if no other control PDU with a slot waits for a later segment of its connection.
  Otherwise it is refused from its first byte with reason 8, so the slice never waits on a
  segment that is queued behind the wait.

RING_CONS write during a ring-full stall
  The write is accepted and answered while the slice is stalled. The stall ends after the write
  once the ring has a free slot, and the held PDU is then written into the next slot.

Two AXI accesses
  The port takes one read and one write at a time. ``s_axi_arready`` drops when a read is
  accepted and rises after its read response has been taken, and ``s_axi_awready`` and
  ``s_axi_wready`` behave in the same way for writes. The register file performs one access at a
  time. When a read and a write are both waiting, the read is performed first, so a read
  issued together with a write to the same register returns the old value. A host that needs the
  new value waits for the write response.

Counter read and counter update
  A read returns the value before or after an update in the same cycle, and that order is free.

Ring registers and control PDUs
  The host sets RING_BASE and RING_SLOTS_LOG2 while the slice has no open connection. Changing
  them later gives undefined ring addresses.

Timing seen at the ports
========================

The bounds below are derived in the specification and hold for ``DATA_BYTES`` = 32 unless
noted.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bound
   * - header's last beat accepted at ``rxN`` to first placement write valid at ``plN``
     - 17 core cycles for slices 4 to 7 and 18 for slices 0 to 3, whose writes pass the relay, with
       the slice idle ahead of the header and under any tag contention, at either ``DATA_BYTES``;
       without contention 14 and 15 for a C2HData header with its digest in a segment's first beat,
       one more each with ``DATA_BYTES`` = 16
   * - the same for a header that begins after a PDU boundary inside its segment's first piece
     - 21 core cycles under full tag contention, 22 for slices 0 to 3
   * - stopped slice's first beat accepted to its context read
     - 4 core cycles
   * - first beat of a one-beat data PDU accepted at a stopped slice to its first placement write
       valid
     - as for a running slice: 17 core cycles for slices 4 to 7, 18 for slices 0 to 3
   * - tag lookup wait at the tag unit
     - 8 core cycles
   * - host tag command wait for a table cycle
     - 65 core cycles
   * - ``core_rst_n`` release to ``gate_open`` and ``rxN_ready``
     - 2,100 core cycles
   * - ``core_rst_n`` falling to ``rxN_ready`` low
     - 13.35 ns (8 core periods and 3 rx_clk periods)
   * - ``core_rst_n`` minimum low time
     - 20 core cycles (14.18 ns)
   * - ``core_rst_n`` sampled low to ``plN_valid`` and ``ev_valid`` low
     - 5 core cycles
   * - ``rx_rst_nN`` release to ``rxN_ready``, with no segment left in the slice's pipeline
     - 8 rx_clk cycles
